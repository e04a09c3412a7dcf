// Development harness of the hub: drives case vectors through rtu_top and checks every candidate.
`timescale 1ns/1ps
module hub_tb #(
  parameter int NUM_LANES = 16
);

  localparam int MAX_LEAVES = 1024;
  localparam int MAX_RAYS   = 8192;
  localparam int MAX_BEATS  = 16384;
  localparam int MAX_CANDS  = 65536;

  // CLOCKS AND PORTS
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         ray_valid = 1'b0;
  logic [271:0] ray_data = '0;
  logic         ray_ready;
  logic         shell_valid = 1'b0;
  logic [511:0] shell_data = '0;
  logic         shell_ready;
  logic         cand_valid;
  logic [79:0]  cand_data;
  logic         cand_ready = 1'b1;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic [5:0]   scan_in = '0;
  logic [5:0]   scan_out;

  always #0.53335 clk = ~clk;
  always #2.5 pclk = ~pclk;

  rtu_top #(
    .NUM_LANES (NUM_LANES)
  ) dut (.*);

  // CASE DATA
  logic [31:0]  meta   [8];
  logic [63:0]  leaves [MAX_LEAVES];
  logic [271:0] rays   [MAX_RAYS];
  logic [511:0] beats  [MAX_BEATS];
  logic [79:0]  cands  [MAX_CANDS];
  int           leaf_first_ray [MAX_LEAVES];
  int           leaf_first_beat [MAX_LEAVES];

  int n_leaves, n_rays, n_beats, n_cands;

  task automatic load_case(input string prefix);
    $readmemh({prefix, ".meta.hex"}, meta);
    n_leaves = meta[1];
    n_rays   = meta[2];
    n_beats  = meta[3];
    n_cands  = meta[4];
    if (meta[0] != NUM_LANES) begin
      $display("HUB FAIL: case %s made for %0d lanes", prefix, meta[0]);
      $finish;
    end
    $readmemh({prefix, ".leaves.hex"}, leaves, 0, n_leaves - 1);
    $readmemh({prefix, ".rays.hex"}, rays, 0, n_rays - 1);
    $readmemh({prefix, ".shells.hex"}, beats, 0, n_beats - 1);
    if (n_cands > 0)
      $readmemh({prefix, ".cands.hex"}, cands, 0, n_cands - 1);
    leaf_first_ray[0] = 0;
    leaf_first_beat[0] = 0;
    for (int k = 1; k <= n_leaves; k++) begin
      leaf_first_ray[k]  = leaf_first_ray[k-1] + int'(leaves[k-1][23:16]);
      leaf_first_beat[k] = leaf_first_beat[k-1] + 2 * int'(leaves[k-1][31:24]);
    end
    if (leaf_first_ray[n_leaves] != n_rays || leaf_first_beat[n_leaves] != n_beats) begin
      $display("HUB FAIL: leaf table does not add up");
      $finish;
    end
  endtask

  // SETTINGS
  int  ray_gap;          // largest random gap between rays
  int  beat_gap;         // largest random gap between beats
  int  stall_rate;       // per mille of cycles that start a cand_ready low burst
  int  stall_len;        // longest burst
  bit  latency_mode;     // rays back to back, shells with each leaf's first ray
  bit  reset_mode;
  int  seed;
  longint cycle = 0;
  int  errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // APB
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err);
    @(posedge pclk);
    #0.1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    @(posedge pclk);
    #0.1;
    apb_penable = 1'b1;
    forever begin
      @(negedge pclk);
      if (apb_pready)
        break;
    end
    rdata = apb_prdata;
    err   = apb_pslverr;
    @(posedge pclk);
    #0.1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  logic [15:0] mask_now;

  // DRIVERS
  bit  abort = 0;
  int  ray_offer = -1;   // index of the ray on the port
  int  rays_sent;
  int  beats_sent;
  longint accept_cycle [int];

  task automatic drive_rays();
    rays_sent = 0;
    for (int r = 0; r < n_rays && !abort; r++) begin
      if (!latency_mode) begin
        int gap = (ray_gap > 0) ? $urandom_range(0, ray_gap) : 0;
        if ($urandom_range(0, 3) != 0) gap = 0;
        repeat (gap) begin
          @(posedge clk);
          #0.1;
        end
      end
      ray_valid = 1'b1;
      ray_data  = rays[r];
      ray_offer = r;
      forever begin
        @(negedge clk);
        if (ray_ready || abort)
          break;
      end
      if (abort) break;
      accept_cycle[int'(rays[r][271:256])] = cycle;
      rays_sent++;
      @(posedge clk);
      #0.1;
      if (!latency_mode || r == n_rays - 1)
        ray_valid = 1'b0;
    end
    ray_valid = 1'b0;
  endtask

  task automatic drive_shells();
    logic [31:0] rdata;
    bit err;
    beats_sent = 0;
    for (int k = 0; k < n_leaves && !abort; k++) begin
      logic [15:0] mask = leaves[k][15:0];
      if (mask != mask_now) begin
        apb_access(1, 12'h004, 32'(mask), rdata, err);
        if (err) begin
          $display("HUB FAIL: mask write %h refused", mask);
          errors++;
        end
        mask_now = mask;
        @(posedge clk);
        #0.1;
      end
      if (latency_mode) begin
        while (ray_offer < leaf_first_ray[k] && !abort) begin
          @(posedge clk);
          #0.1;
        end
      end else begin
        @(posedge clk);
        #0.1;
      end
      for (int b = leaf_first_beat[k]; b < leaf_first_beat[k+1] && !abort; b++) begin
        if (!latency_mode) begin
          int gap = (beat_gap > 0) ? $urandom_range(0, beat_gap) : 0;
          if ($urandom_range(0, 3) != 0) gap = 0;
          repeat (gap) begin
            @(posedge clk);
            #0.1;
          end
        end
        shell_valid = 1'b1;
        shell_data  = beats[b];
        forever begin
          @(negedge clk);
          if (shell_ready || abort)
            break;
        end
        if (abort) break;
        beats_sent++;
        @(posedge clk);
        #0.1;
        if (!latency_mode || b + 1 == leaf_first_beat[k+1])
          shell_valid = 1'b0;
      end
    end
    shell_valid = 1'b0;
  endtask

  bit stall_enable = 0;

  initial begin
    forever begin
      @(posedge clk);
      #0.1;
      if (stall_enable && stall_rate > 0 && $urandom_range(0, 999) < stall_rate) begin
        cand_ready = 1'b0;
        repeat ($urandom_range(1, stall_len)) @(posedge clk);
        #0.1;
        cand_ready = 1'b1;
      end
    end
  end

  // CHECKER
  int  cand_index;
  int  latency_worst;
  int  latency_ray;
  longint first_cand_cycle [int];
  bit  checking = 0;

  always @(negedge clk) begin
    if (checking && cand_valid && cand_ready) begin
      int id = int'(cand_data[41:26]);
      if (cand_index >= n_cands) begin
        $display("HUB FAIL: extra candidate %h at cycle %0d", cand_data, cycle);
        errors++;
      end else if (cand_data !== cands[cand_index]) begin
        if (errors < 10)
          $display("HUB FAIL: candidate %0d is %h, expected %h (cycle %0d)", cand_index, cand_data, cands[cand_index], cycle);
        errors++;
      end
      if (!first_cand_cycle.exists(id)) begin
        first_cand_cycle[id] = cycle;
        if (accept_cycle.exists(id) && int'(cycle - accept_cycle[id]) > latency_worst) begin
          latency_worst = int'(cycle - accept_cycle[id]);
          latency_ray = id;
        end
      end
      cand_index++;
    end
  end

  // Held data on a stalled candidate port
  logic        held_valid = 0;
  logic [79:0] held_data;

  always @(negedge clk) begin
    if (held_valid && !(cand_valid && cand_data == held_data) && rst_n) begin
      $display("HUB FAIL: candidate changed while not taken at cycle %0d", cycle);
      errors++;
    end
    held_valid = cand_valid & ~cand_ready & rst_n;
    held_data  = cand_data;
  end

  // BROADCAST MONITOR
  longint swap_cycle [$];
  longint bcast_cycles [$];
  int     stall_cycles;

  always @(negedge clk) begin
    if (checking && dut.bcast_valid && !dut.stall) begin
      bcast_cycles.push_back(cycle);
      if (dut.bcast_swap)
        swap_cycle.push_back(cycle);
    end
    if (checking && dut.stall)
      stall_cycles++;
  end

  // EXPECTED COUNTERS
  int expect_oversize;
  int expect_bad_shells;
  int expect_bad_rays;

  function automatic bit all_ones(input logic [7:0] e);
    return e == 8'hFF;
  endfunction

  task automatic expected_counts();
    expect_oversize = 0;
    expect_bad_shells = 0;
    expect_bad_rays = 0;
    for (int k = 0; k < n_leaves; k++) begin
      int enabled = 0;
      for (int i = 0; i < NUM_LANES; i++) enabled += int'(leaves[k][i]);
      if (int'(leaves[k][31:24]) > enabled) expect_oversize++;
    end
    for (int s = 0; s < n_beats / 2; s++) begin
      bit bad = 0;
      for (int w = 0; w < 9; w++) begin
        bad |= all_ones(beats[2*s][32*w + 23 +: 8]);
        bad |= all_ones(beats[2*s+1][32*w + 23 +: 8]);
      end
      expect_bad_shells += int'(bad);
    end
    for (int r = 0; r < n_rays; r++) begin
      bit bad = 0;
      for (int w = 0; w < 6; w++) bad |= all_ones(rays[r][32*w + 23 +: 8]);
      bad |= all_ones(rays[r][222:215]) && rays[r][214:192] != 0;
      bad |= all_ones(rays[r][254:247]) && rays[r][246:224] != 0;
      bad |= rays[r][126:119] == 0 && rays[r][158:151] == 0 && rays[r][190:183] == 0;
      expect_bad_rays += int'(bad);
    end
  endtask

  task automatic check_counter(input logic [11:0] addr, input string name, input int expected);
    logic [31:0] value;
    bit err;
    apb_access(0, addr, 0, value, err);
    if (err || value != 32'(expected)) begin
      $display("HUB FAIL: %s reads %0d (err %0d), expected %0d", name, value, err, expected);
      errors++;
    end
  endtask

  // ONE STREAM
  task automatic run_stream(input string prefix, input int stop_after);
    load_case(prefix);
    expected_counts();
    cand_index = 0;
    latency_worst = 0;
    accept_cycle.delete();
    first_cand_cycle.delete();
    swap_cycle.delete();
    bcast_cycles.delete();
    stall_cycles = 0;
    abort = 0;
    checking = 1;
    stall_enable = stall_rate > 0;
    fork
      drive_rays();
      drive_shells();
      begin
        longint start = cycle;
        while (cand_index < n_cands && (stop_after < 0 || cand_index < stop_after) && cycle - start < 400000)
          @(posedge clk);
        if (stop_after < 0 && cand_index < n_cands) begin
          $display("HUB FAIL: %s stopped at candidate %0d of %0d", prefix, cand_index, n_cands);
          errors++;
        end
        if (stop_after >= 0)
          reset_pulse(6);
        abort = 1;
      end
    join
    stall_enable = 0;
    @(posedge clk);
    #0.2;
    cand_ready = 1'b1;
  endtask

  task automatic report_stream(input string prefix);
    $display("HUB %s: %0d leaves, %0d rays, %0d shells, %0d candidates checked, %0d stall cycles",
             prefix, n_leaves, n_rays, n_beats / 2, cand_index, stall_cycles);
    if (latency_worst > 0)
      $display("HUB %s: worst first-candidate latency %0d cycles (ray %0d)", prefix, latency_worst, latency_ray);
    if (swap_cycle.size() > 2) begin
      int  gaps [int];
      string line = "";
      for (int i = 1; i < swap_cycle.size(); i++) begin
        int gap = int'(swap_cycle[i] - swap_cycle[i-1]);
        if (gaps.exists(gap)) gaps[gap]++; else gaps[gap] = 1;
      end
      foreach (gaps[g]) line = {line, $sformatf(" %0d:%0d", g, gaps[g])};
      $display("HUB %s: pass spacing (cycles:count)%s", prefix, line);
    end
    if (bcast_cycles.size() > 2) begin
      int wide = 0;
      for (int i = 1; i < bcast_cycles.size(); i++)
        if (bcast_cycles[i] - bcast_cycles[i-1] != 5) wide++;
      $display("HUB %s: %0d broadcasts, %0d gaps wider than five cycles", prefix, bcast_cycles.size(), wide);
    end
  endtask

  // Throughput over whole leaves: from the first broadcast of leaf 1 to that of the last leaf
  task automatic report_throughput();
    if (meta[6][0] && !latency_mode && stall_rate == 0 && swap_cycle.size() == n_leaves && n_leaves > 2) begin
      longint span = swap_cycle[n_leaves - 1] - swap_cycle[1];
      $display("HUB throughput: %0d leaves in %0d cycles, %0.1f tests per lane per 1000 cycles",
               n_leaves - 2, span, 1000.0 * real'((n_leaves - 2) * 8) / real'(span));
      if (span != longint'((n_leaves - 2) * 40)) begin
        $display("HUB FAIL: leaves not at 40 cycles");
        errors++;
      end
    end
  endtask

  task automatic reset_pulse(input int low_cycles);
    // Assert between edges, then check that the ports drop at the first edge
    #0.3;
    rst_n = 1'b0;
    @(posedge clk);
    #0.01;
    if (ray_ready || shell_ready || cand_valid) begin
      $display("HUB FAIL: a port is open at the first edge of the reset");
      errors++;
    end
    repeat (low_cycles) begin
      @(posedge clk);
      #0.01;
      if (ray_ready || shell_ready || cand_valid) begin
        $display("HUB FAIL: a port is open during reset");
        errors++;
      end
    end
    #0.2;
    abort = 1;
    rst_n = 1'b1;
  endtask

  initial begin
    string prefix;
    string second;
    int stop_after;
    logic [31:0] value;
    bit err;

    if (!$value$plusargs("case=%s", prefix)) prefix = "tests/cases/basic";
    if (!$value$plusargs("ray_gap=%d", ray_gap)) ray_gap = 0;
    if (!$value$plusargs("beat_gap=%d", beat_gap)) beat_gap = 0;
    if (!$value$plusargs("stall_rate=%d", stall_rate)) stall_rate = 0;
    if (!$value$plusargs("stall_len=%d", stall_len)) stall_len = 30;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    latency_mode = $test$plusargs("latency");
    reset_mode = $value$plusargs("reset=%s", second);
    void'($urandom(seed));
    mask_now = 16'((1 << NUM_LANES) - 1);
    if ($test$plusargs("mask_write"))
      mask_now = 16'h0000;

    scan_in = 6'h2A;
    repeat (10) @(posedge clk);
    if (scan_out[5:4] != 2'b00) begin
      $display("HUB FAIL: scan_out[5:4] not tied low");
      errors++;
    end
    $display("HUB scan_in %h gives scan_out %h", scan_in, scan_out);
    scan_in = 6'h00;
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    apb_access(0, 12'h000, 0, value, err);
    if (value != (32'h5254_0100 | 32'(NUM_LANES)) || err) begin
      $display("HUB FAIL: ID %h", value);
      errors++;
    end

    if (reset_mode) begin
      if (!$value$plusargs("stop=%d", stop_after)) stop_after = 40;
      run_stream(prefix, stop_after);
      report_stream(prefix);
      mask_now = 16'((1 << NUM_LANES) - 1);
      ray_valid = 1'b0;
      shell_valid = 1'b0;
      prefix = second;
    end

    run_stream(prefix, -1);
    repeat (300) @(posedge clk);
    report_stream(prefix);
    report_throughput();
    checking = 0;
    if (cand_index != n_cands) begin
      $display("HUB FAIL: %0d candidates, expected %0d", cand_index, n_cands);
      errors++;
    end

    check_counter(12'h010, "RAYS", n_rays);
    check_counter(12'h014, "SHELLS", n_beats / 2);
    check_counter(12'h018, "CANDS", n_cands);
    check_counter(12'h020, "OVERSIZE", expect_oversize);
    check_counter(12'h024, "BAD_RAYS", expect_bad_rays);
    check_counter(12'h028, "BAD_SHELLS", expect_bad_shells);
    apb_access(0, 12'h01C, 0, value, err);
    $display("HUB STALLS register %0d", value);

    if (errors == 0)
      $display("HUB PASS");
    else
      $display("HUB FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #3ms;
    $display("HUB FAIL: watchdog");
    $finish;
  end

endmodule
