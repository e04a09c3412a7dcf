module rtu_apb_tb #(
  parameter int NUM_LANES = 16
);

  timeunit 1ns;
  timeprecision 1fs;

  localparam real PCLK_HALF  = 2.5;
  localparam int  WATCHDOG   = 40;               // pclk cycles for one transfer
  localparam int  COUNTERS   = 7;

  localparam logic [31:0] ID_VALUE  = 32'h5254_0100 | 32'(NUM_LANES);
  localparam logic [31:0] ALL_LANES = 32'((64'd1 << NUM_LANES) - 1);

  localparam logic [11:0] A_ID     = 12'h000;
  localparam logic [11:0] A_MASK   = 12'h004;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_RAYS   = 12'h010;

  logic [11:0] UNMAPPED [8] = '{12'h00C, 12'h00F, 12'h02C, 12'h030, 12'h040, 12'h104,
                                12'h804, 12'hFFC};

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic clk_rst_sync_n;
  logic rst;

  // APB
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  // HANDSHAKE
  logic                 ctrl_req;
  logic [2:0]           ctrl_sel;
  logic                 ctrl_write;
  logic [NUM_LANES-1:0] ctrl_wdata;
  logic                 ctrl_ack;
  logic [31:0]          ctrl_rdata;
  logic [15:0]          lane_mask;

  // EVENTS AND REFERENCE COUNTERS
  logic [COUNTERS-1:0] events = '0;
  logic [31:0]         expected_count [COUNTERS];
  int unsigned         event_weight [COUNTERS] = '{3, 5, 7, 16, 60, 11, 2};

  // BENCH STATE
  int          errors = 0;
  int          transfers = 0;
  int unsigned request_count = 0;
  int          remote_waits_min = 1000;
  int          remote_waits_max = 0;
  logic [31:0] expected_mask;
  logic [31:0] other_mask;
  logic        mask_open = 1'b0;     // a write in flight may land
  real         pclk_offset_ns = 0.0;
  real         clk_ns = 1.0667;
  int unsigned seed = 1;

  // DEVICES
  rtu_apb #(
    .NUM_LANES (NUM_LANES)
  ) u_apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .rst_n       (rst_n),
    .apb_paddr   (paddr),
    .apb_psel    (psel),
    .apb_penable (penable),
    .apb_pwrite  (pwrite),
    .apb_pwdata  (pwdata),
    .apb_prdata  (prdata),
    .apb_pready  (pready),
    .apb_pslverr (pslverr),
    .ctrl_req    (ctrl_req),
    .ctrl_sel    (ctrl_sel),
    .ctrl_write  (ctrl_write),
    .ctrl_wdata  (ctrl_wdata),
    .ctrl_ack    (ctrl_ack),
    .ctrl_rdata  (ctrl_rdata)
  );

  rtu_ctrl_regs #(
    .NUM_LANES (NUM_LANES)
  ) u_regs (
    .clk          (clk),
    .rst          (rst),
    .ctrl_req     (ctrl_req),
    .ctrl_sel     (ctrl_sel),
    .ctrl_write   (ctrl_write),
    .ctrl_wdata   (ctrl_wdata),
    .ctrl_ack     (ctrl_ack),
    .ctrl_rdata   (ctrl_rdata),
    .lane_mask    (lane_mask),
    .ev_ray       (events[0]),
    .ev_shell     (events[1]),
    .ev_cand      (events[2]),
    .ev_stall     (events[3]),
    .ev_oversize  (events[4]),
    .ev_bad_ray   (events[5]),
    .ev_bad_shell (events[6])
  );

  // Compute reset as the top builds it: synchronizer, then one register
  rtu_reset_sync u_clk_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (clk_rst_sync_n)
  );

  always_ff @(posedge clk) begin
    rst <= ~clk_rst_sync_n;
  end

  // CLOCK GENERATION
  // A slower clk (up to 2.4 ns) is allowed for runs that leave the
  // previous acknowledge high for longer than one pclk cycle.
  initial begin
    if ($value$plusargs("clk_ns=%f", clk_ns))
      $display("clk period %0.4f ns", clk_ns);
    forever begin
      #(clk_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    if ($value$plusargs("pclk_offset_ns=%f", pclk_offset_ns))
      $display("pclk offset %0.3f ns", pclk_offset_ns);
    #(pclk_offset_ns);
    forever begin
      #(PCLK_HALF);
      pclk = ~pclk;
    end
  end

  // EVENTS
  always @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++)
      events[i] <= ($urandom_range(event_weight[i] - 1) == 0);
  end

  always @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (rst)
        expected_count[i] <= '0;
      else if (events[i])
        expected_count[i] <= expected_count[i] + 32'd1;
    end
  end

  // MONITORS
  always @(posedge ctrl_req) begin
    request_count++;
  end

  always @(negedge clk) begin
    if ((32'(lane_mask) & ~ALL_LANES) != '0)
      fail($sformatf("lane_mask bits above NUM_LANES set: %h", lane_mask));
    if (rst_n && !rst && presetn && lane_mask == '0)
      fail("lane_mask is zero");
    if (!rst && !mask_open && 32'(lane_mask) != expected_mask)
      fail($sformatf("lane_mask %h, expected %h", lane_mask, expected_mask));
    if (!rst && mask_open && 32'(lane_mask) != expected_mask && 32'(lane_mask) != other_mask)
      fail($sformatf("lane_mask %h is neither %h nor %h", lane_mask, expected_mask, other_mask));
  end

  always @(negedge pclk) begin
    if (presetn && pready && !(psel && penable))
      fail("apb_pready outside an access phase");
    if (presetn && pslverr && !pready)
      fail("apb_pslverr without apb_pready");
  end

  // The compute reset returns the mask to all lanes
  always @(posedge clk) begin
    if (rst)
      expected_mask = ALL_LANES;
  end

  // TASKS
  function automatic void fail(input string text);
    errors++;
    $display("BENCH ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  // One APB transfer. Wait counts the access cycles with apb_pready low.
  // The transfer is dropped when presetn falls, as the master would be reset.
  task automatic apb_transfer(input logic write, input logic [11:0] address,
                              input logic [31:0] data, output logic [31:0] rdata,
                              output logic slverr, output int wait_cycles);
    psel    <= 1'b1;
    penable <= 1'b0;
    pwrite  <= write;
    paddr   <= address;
    pwdata  <= data;
    @(posedge pclk);
    penable <= 1'b1;
    wait_cycles = 0;
    forever begin
      @(negedge pclk);
      if (!presetn) begin
        rdata   = '0;
        slverr  = 1'b1;
        psel    <= 1'b0;
        penable <= 1'b0;
        return;
      end
      if (pready)
        break;
      wait_cycles++;
      if (wait_cycles > WATCHDOG) begin
        fail($sformatf("apb_pready hangs, address %h", address));
        $display("BENCH FAIL");
        $finish;
      end
    end
    rdata  = prdata;
    slverr = pslverr;
    @(posedge pclk);
    psel    <= 1'b0;
    penable <= 1'b0;
    transfers++;
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] value,
                             input logic slverr_expected);
    logic [31:0] rdata;
    logic        slverr;
    int          waits;
    apb_transfer(1'b0, address, '0, rdata, slverr, waits);
    if (slverr !== slverr_expected || rdata !== (slverr_expected ? 32'd0 : value))
      fail($sformatf("read %h gave %h err %b, expected %h err %b", address, rdata, slverr,
                     value, slverr_expected));
  endtask

  // Every refused access completes with no wait state and no request
  task automatic refused(input logic write, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic        slverr;
    int          waits;
    int unsigned requests;
    requests = request_count;
    apb_transfer(write, address, data, rdata, slverr, waits);
    if (!slverr || rdata != '0 || waits != 0)
      fail($sformatf("%s %h: err %b data %h waits %0d, expected an error at once",
                     write ? "write" : "read", address, slverr, rdata, waits));
    if (request_count != requests)
      fail($sformatf("refused access to %h reached the clk domain", address));
  endtask

  task automatic write_mask(input logic [31:0] data);
    logic [31:0] rdata;
    logic        slverr;
    int          waits;
    other_mask = data & ALL_LANES;
    mask_open = 1'b1;
    apb_transfer(1'b1, A_MASK, data, rdata, slverr, waits);
    mask_open = 1'b0;
    if (slverr)
      fail($sformatf("mask write %h refused", data));
    else
      expected_mask = data & ALL_LANES;
    repeat (2) @(posedge clk);
    if (32'(lane_mask) != expected_mask)
      fail($sformatf("lane_mask %h after write of %h", lane_mask, data));
  endtask

  // A counter read returns a value from one clk edge inside the transfer
  task automatic read_counter(input int index);
    logic [31:0] rdata;
    logic        slverr;
    int          waits;
    logic [31:0] low;
    logic [31:0] high;
    logic [11:0] address;
    address = A_RAYS + 12'(4 * index);
    low = expected_count[index];
    apb_transfer(1'b0, address, '0, rdata, slverr, waits);
    high = expected_count[index];
    remote_waits_min = waits < remote_waits_min ? waits : remote_waits_min;
    remote_waits_max = waits > remote_waits_max ? waits : remote_waits_max;
    if (slverr || rdata < low || rdata > high)
      fail($sformatf("counter %0d read %h err %b, expected %h to %h", index, rdata, slverr,
                     low, high));
  endtask

  task automatic wait_compute_ready();
    logic [31:0] rdata;
    logic        slverr;
    int          waits;
    int          polls;
    polls = 0;
    forever begin
      apb_transfer(1'b0, A_STATUS, '0, rdata, slverr, waits);
      if (rdata == 32'd0)
        break;
      polls++;
      if (polls > 10) begin
        fail("STATUS stays in reset");
        break;
      end
    end
  endtask

  function automatic logic [31:0] random_mask();
    logic [31:0] value;
    value = $urandom & ALL_LANES;
    if (value == '0)
      value = 32'd1 << $urandom_range(NUM_LANES - 1);
    return value;
  endfunction

  // TESTS
  task automatic test_power_up();
    logic [31:0] rdata;
    logic        slverr;
    int          waits;
    $display("power-up with an access in the first cycle after each reset");
    expected_mask = ALL_LANES;
    repeat (4) @(posedge pclk);
    presetn = 1'b1;
    apb_transfer(1'b0, A_STATUS, '0, rdata, slverr, waits);
    if (slverr || rdata != 32'd1)
      fail($sformatf("STATUS %h err %b in compute reset", rdata, slverr));
    read_expect(A_ID, ID_VALUE, 1'b0);
    refused(1'b0, A_RAYS, '0);
    refused(1'b1, A_MASK, 32'h1);
    refused(1'b0, A_MASK, '0);
    repeat (3) @(posedge pclk);
    rst_n = 1'b1;
    @(posedge pclk);
    refused(1'b0, A_RAYS + 12'h4, '0);
    wait_compute_ready();
    read_expect(A_MASK, ALL_LANES, 1'b0);
  endtask

  task automatic test_registers();
    $display("register reads");
    read_expect(A_ID, ID_VALUE, 1'b0);
    read_expect(A_ID | 12'h3, ID_VALUE, 1'b0);
    read_expect(A_STATUS, 32'd0, 1'b0);
    read_expect(A_MASK, expected_mask, 1'b0);
    read_expect(A_MASK | 12'h2, expected_mask, 1'b0);
    for (int i = 0; i < COUNTERS; i++)
      read_counter(i);
  endtask

  task automatic test_writes();
    logic [31:0] value;
    $display("mask writes, bits above NUM_LANES");
    for (int i = 0; i < 12; i++) begin
      value = random_mask();
      write_mask(value);
      read_expect(A_MASK | 12'(i % 4), value, 1'b0);
    end
    write_mask(32'hFFFF_FFFF);
    read_expect(A_MASK, ALL_LANES, 1'b0);
    write_mask(32'hFFFF_0000 | 32'h1);
    read_expect(A_MASK, 32'h1, 1'b0);
    write_mask(32'(1) << (NUM_LANES - 1) | ~ALL_LANES);
    read_expect(A_MASK, 32'(1) << (NUM_LANES - 1), 1'b0);
    write_mask(ALL_LANES);
  endtask

  task automatic test_errors();
    logic [11:0] address;
    $display("refused accesses");
    refused(1'b1, A_MASK, 32'h0);
    refused(1'b1, A_MASK, ~ALL_LANES);
    refused(1'b1, A_MASK, 32'(1) << NUM_LANES);
    read_expect(A_MASK, expected_mask, 1'b0);
    foreach (UNMAPPED[i]) begin
      refused(1'b0, UNMAPPED[i], '0);
      refused(1'b1, UNMAPPED[i], 32'hFFFF_FFFF);
    end
    for (int i = 0; i < 40; i++) begin
      address = 12'($urandom_range(12'hFFF, 12'h02C));
      refused(1'b0, address, '0);
    end
    refused(1'b1, A_ID, 32'h0);
    refused(1'b1, A_STATUS, 32'h1);
    for (int i = 0; i < COUNTERS; i++)
      refused(1'b1, A_RAYS + 12'(4 * i), 32'h0);
    read_expect(A_ID, ID_VALUE, 1'b0);
    read_expect(A_MASK, expected_mask, 1'b0);
    for (int i = 0; i < COUNTERS; i++)
      read_counter(i);
  endtask

  task automatic test_traffic(input int count);
    logic [31:0] rdata;
    logic        slverr;
    int          waits;
    $display("random accesses, %0d", count);
    for (int i = 0; i < count; i++) begin
      case ($urandom_range(5))
        0: write_mask(random_mask());
        1: read_expect(A_MASK, expected_mask, 1'b0);
        2: read_expect(A_ID, ID_VALUE, 1'b0);
        default: read_counter($urandom_range(COUNTERS - 1));
      endcase
      if ($urandom_range(3) == 0)
        repeat ($urandom_range(3)) @(posedge pclk);
    end
  endtask

  task automatic test_compute_reset_held();
    logic [31:0] rdata;
    logic        slverr;
    int          waits;
    $display("accesses while rst_n is held low");
    write_mask(random_mask());
    @(posedge clk);
    rst_n = 1'b0;
    repeat (3) @(posedge pclk);
    apb_transfer(1'b0, A_STATUS, '0, rdata, slverr, waits);
    if (slverr || rdata != 32'd1)
      fail($sformatf("STATUS %h err %b with rst_n low", rdata, slverr));
    for (int i = 0; i < COUNTERS; i++)
      refused(1'b0, A_RAYS + 12'(4 * i), '0);
    refused(1'b0, A_MASK, '0);
    refused(1'b1, A_MASK, random_mask());
    read_expect(A_ID, ID_VALUE, 1'b0);
    if (32'(lane_mask) != ALL_LANES)
      fail("mask not returned to all lanes by rst_n");
    #(3.3);
    rst_n = 1'b1;
    @(posedge pclk);
    refused(1'b0, A_MASK, '0);
    wait_compute_ready();
    read_expect(A_MASK, ALL_LANES, 1'b0);
    for (int i = 0; i < COUNTERS; i++)
      read_counter(i);
  endtask

  // rst_n falls at a swept point of a clk-domain transfer
  task automatic test_compute_reset_in_flight(input int steps);
    logic [31:0] rdata;
    logic        slverr;
    int          waits;
    logic        write;
    logic [31:0] value;
    realtime     fall_time;
    realtime     done_time;
    int          step;
    $display("rst_n falling in mid-transfer, %0d points", steps);
    for (step = 0; step < steps; step++) begin
      write = step[0];
      value = random_mask();
      if (write) begin
        other_mask = value & ALL_LANES;
        mask_open = 1'b1;
      end
      fork
        begin
          apb_transfer(write, write ? A_MASK : A_RAYS + 12'(4 * (step % COUNTERS)), value,
                       rdata, slverr, waits);
          done_time = $realtime;
        end
        begin
          #(0.37 * step);
          rst_n = 1'b0;
          fall_time = $realtime;
          if ((step % 3) == 0)
            #(0.3);
          else
            #(2.0 + $urandom_range(40));
          rst_n = 1'b1;
        end
      join
      // The abort takes two pclk edges after the fall, and a good completion
      // must have been decided before the second one.
      if (done_time > fall_time + 3.0 * 2.0 * PCLK_HALF)
        fail($sformatf("transfer ended %0.3f ns after rst_n fell", done_time - fall_time));
      if (!slverr && done_time > fall_time + 2.0 * 2.0 * PCLK_HALF)
        fail($sformatf("transfer completed without error %0.3f ns after rst_n fell",
                       done_time - fall_time));
      @(posedge pclk);
      mask_open = 1'b0;
      expected_mask = ALL_LANES;
      if (!rst_n)
        @(posedge rst_n);
      // At once after the release: an error while STATUS still shows the reset
      apb_transfer(1'b0, A_MASK, '0, rdata, slverr, waits);
      if (slverr ? (rdata != '0 || waits != 0) : rdata != ALL_LANES)
        fail($sformatf("mask read after rst_n gave %h err %b waits %0d", rdata, slverr, waits));
      wait_compute_ready();
      read_expect(A_MASK, ALL_LANES, 1'b0);
      write_mask(random_mask());
      read_counter(step % COUNTERS);
    end
  endtask

  // presetn pulses after one write and after two writes
  task automatic test_apb_reset_after_writes();
    logic [31:0] first;
    logic [31:0] second;
    $display("presetn after one write and after two writes");
    first = random_mask();
    write_mask(first);
    pulse_presetn(2.0);
    read_expect(A_MASK, first, 1'b0);
    // The reference counts were not cleared, so a counter reset by presetn fails here
    for (int i = 0; i < COUNTERS; i++)
      read_counter(i);
    first = random_mask();
    second = random_mask();
    write_mask(first);
    write_mask(second);
    pulse_presetn(12.0);
    read_expect(A_MASK, second, 1'b0);
    read_counter(0);
  endtask

  task automatic pulse_presetn(input real length);
    @(posedge pclk);
    #(1.1);
    presetn = 1'b0;
    #(length);
    @(posedge pclk);
    presetn = 1'b1;
  endtask

  // presetn falls at a swept point of a clk-domain transfer, then a transfer
  // starts in the first pclk cycle after it
  task automatic test_apb_reset_in_flight(input int steps);
    logic [31:0] rdata;
    logic        slverr;
    int          waits;
    logic        write;
    logic [31:0] value;
    int          step;
    int          kind;
    $display("presetn falling in mid-transfer, %0d points", steps);
    for (step = 0; step < steps; step++) begin
      write = (step % 3) != 2;
      value = random_mask();
      if (write) begin
        other_mask = value & ALL_LANES;
        mask_open = 1'b1;
      end
      fork
        begin
          apb_transfer(write, write ? A_MASK : A_RAYS + 12'(4 * (step % COUNTERS)), value,
                       rdata, slverr, waits);
        end
        begin
          #(0.41 * step + 0.05);
          presetn = 1'b0;
        end
      join
      psel    <= 1'b0;
      penable <= 1'b0;
      #(0.2 + (step % 5) * 1.3);
      @(posedge pclk);
      presetn = 1'b1;
      // First transfer right after the release
      kind = step % 2;
      if (kind == 0) begin
        apb_transfer(1'b0, A_MASK, '0, rdata, slverr, waits);
        if (slverr || (rdata != expected_mask && rdata != other_mask))
          fail($sformatf("mask %h after presetn, expected %h or %h", rdata, expected_mask,
                         other_mask));
        else
          expected_mask = rdata;
      end else begin
        read_counter(step % COUNTERS);
        repeat (4) @(posedge pclk);
        apb_transfer(1'b0, A_MASK, '0, rdata, slverr, waits);
        if (slverr || (rdata != expected_mask && rdata != other_mask))
          fail($sformatf("mask %h after presetn, expected %h or %h", rdata, expected_mask,
                         other_mask));
        else
          expected_mask = rdata;
      end
      mask_open = 1'b0;
      write_mask(random_mask());
      read_expect(A_MASK, expected_mask, 1'b0);
    end
  endtask

  // SEQUENCE
  initial begin
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    void'($urandom(seed));
    expected_mask = ALL_LANES;
    other_mask = ALL_LANES;
    test_power_up();
    test_registers();
    test_writes();
    test_errors();
    test_traffic(200);
    test_compute_reset_held();
    test_traffic(40);
    test_compute_reset_in_flight(60);
    test_traffic(40);
    test_apb_reset_after_writes();
    test_apb_reset_in_flight(60);
    test_traffic(100);
    test_registers();
    $display("transfers %0d, requests %0d", transfers, request_count);
    $display("wait states of counter reads %0d to %0d", remote_waits_min, remote_waits_max);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // Global limit
  initial begin
    #(400us);
    $display("BENCH FAIL (time limit)");
    $finish;
  end

endmodule
