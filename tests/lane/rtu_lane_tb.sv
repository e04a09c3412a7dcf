// Lane testbench: drives cycle stimulus and checks every interval against the model.
module rtu_lane_tb;

  localparam int LATENCY = rtu_pkg::LANE_LATENCY;

  // DUT
  logic         clk = 1'b0;
  logic         rst;
  logic         stall;
  logic         bcast_valid;
  logic         bcast_swap;
  logic         bcast_ray_ok;
  logic [95:0]  bcast_origin;
  logic [5:0]   bcast_axes;
  logic [56:0]  bcast_shear;
  logic [18:0]  bcast_tmin;
  logic [18:0]  bcast_tmax;
  logic         load_valid;
  logic         load_beat;
  logic         load_sel;
  logic [287:0] load_data;
  logic         hit_valid;
  logic [18:0]  hit_entry;
  logic [18:0]  hit_exit;
  logic [3:0]   scan_out;

  rtu_lane dut (
    .clk(clk),
    .rst(rst),
    .stall(stall),
    .bcast_valid(bcast_valid),
    .bcast_swap(bcast_swap),
    .bcast_ray_ok(bcast_ray_ok),
    .bcast_origin(bcast_origin),
    .bcast_axes(bcast_axes),
    .bcast_shear(bcast_shear),
    .bcast_tmin(bcast_tmin),
    .bcast_tmax(bcast_tmax),
    .load_valid(load_valid),
    .load_beat(load_beat),
    .load_sel(load_sel),
    .load_data(load_data),
    .hit_valid(hit_valid),
    .hit_entry(hit_entry),
    .hit_exit(hit_exit),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  // EXPECTED INTERVALS
  // Each accepted broadcast takes the next line of expected.txt and is due
  // LATENCY cycles without stall later.
  typedef struct {
    longint      due;
    logic        valid;
    logic [18:0] entry;
    logic [18:0] exit_;
  } expectation_t;

  expectation_t pending [$];

  // BENCH STATE
  string    directory;
  int       stimulus;
  int       expected;
  int       fields;
  longint     unstalled;
  longint     cycles;
  int       errors;
  int       rays;
  int       hits;
  logic [3:0]   flags [5];
  logic [3:0]   load_flags [3];
  logic     previous_frozen;
  logic     previous_valid;
  logic [18:0]  previous_entry;
  logic [18:0]  previous_exit;
  expectation_t item;

  // ONE CYCLE
  task automatic check_and_drive();
    // Outputs of this cycle
    if (previous_frozen && (hit_valid !== previous_valid || hit_entry !== previous_entry ||
                            hit_exit !== previous_exit)) begin
      errors++;
      $display("cycle %0d: outputs moved under stall", cycles);
    end
    if (flags[1] == 4'd0) begin
      if (pending.size() != 0 && pending[0].due == unstalled) begin
        item = pending.pop_front();
        if (hit_valid !== item.valid || (item.valid && (hit_entry !== item.entry || hit_exit !== item.exit_))) begin
          errors++;
          if (errors < 20) begin
            $display("cycle %0d: got %b %h %h, expected %b %h %h", cycles, hit_valid, hit_entry,
                     hit_exit, item.valid, item.entry, item.exit_);
          end
        end
        hits += int'(item.valid);
      end else if (hit_valid !== 1'b0) begin
        errors++;
        $display("cycle %0d: hit_valid without a ray", cycles);
      end
      if (hit_valid !== 1'b1 && (hit_entry !== 19'd0 || hit_exit !== 19'd0)) begin
        errors++;
        $display("cycle %0d: interval not cleared without a hit", cycles);
      end
    end
    if (scan_out !== 4'd0) begin
      errors++;
    end
    previous_valid = hit_valid;
    previous_entry = hit_entry;
    previous_exit = hit_exit;

    // Inputs of this cycle
    rst = flags[0][0];
    stall = flags[1][0];
    bcast_valid = flags[2][0];
    bcast_swap = flags[3][0];
    bcast_ray_ok = flags[4][0];
    load_valid = load_flags[0][0];
    load_beat = load_flags[1][0];
    load_sel = load_flags[2][0];
    previous_frozen = stall & ~rst;

    if (rst) begin
      pending.delete();
    end else if (!stall && bcast_valid) begin
      if ($fscanf(expected, "%h %h %h\n", item.valid, item.entry, item.exit_) != 3) begin
        errors++;
        $display("expected.txt ends early");
      end
      item.due = unstalled + LATENCY;
      pending.push_back(item);
      rays++;
    end
    if (!stall || rst) begin
      unstalled++;
    end
    cycles++;
  endtask

  // MAIN LOOP
  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/lane/run";
    end
    stimulus = $fopen({directory, "/stimulus.txt"}, "r");
    expected = $fopen({directory, "/expected.txt"}, "r");
    unstalled = 0;
    cycles = 0;
    errors = 0;
    rays = 0;
    hits = 0;
    previous_frozen = 1'b0;
    rst = 1'b1;
    stall = 1'b0;
    bcast_valid = 1'b0;
    load_valid = 1'b0;
    fields = 14;
    if (stimulus == 0 || expected == 0) begin
      errors++;
      fields = 0;
      $display("cannot open vectors in %s", directory);
    end

    while (fields == 14) begin
      @(negedge clk);
      fields = $fscanf(stimulus, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                       flags[0], flags[1], flags[2], flags[3], flags[4], bcast_origin, bcast_axes,
                       bcast_shear, bcast_tmin, bcast_tmax, load_flags[0], load_flags[1],
                       load_flags[2], load_data);
      if (fields == 14) begin
        check_and_drive();
      end
    end

    if (pending.size() != 0) begin
      errors++;
      $display("%0d rays never checked", pending.size());
    end
    $display("cycles %0d rays %0d hits %0d errors %0d", cycles, rays, hits, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
