// Bitonic sort of a ray's hits by entry distance, folded onto two compare levels that run for five cycles.
module rtu_sort #(
  parameter int NUM_LANES = 16
) (
  input  logic                                        clk,
  input  logic                                        rst,
  input  logic                                        stall,

  // HITS OF ONE RAY
  input  logic                                        capture,
  input  logic [NUM_LANES-1:0]                        hit_valid,
  input  logic [NUM_LANES-1:0][18:0]                  hit_entry,
  input  logic [NUM_LANES-1:0][18:0]                  hit_exit,
  input  logic [rtu_pkg::SLOT_W-1:0]                  capture_slot,
  input  logic [rtu_pkg::RAY_ID_W-1:0]                capture_ray_id,
  input  logic                                        capture_last,

  // SORTED RECORD
  output logic                                        record_write,
  output logic [rtu_pkg::MAX_LANES-1:0][23:0]         record_key,    // sorted
  output logic [rtu_pkg::MAX_LANES-1:0][18:0]         record_exit,   // by lane
  output logic [rtu_pkg::SLOT_W-1:0]                  record_slot,
  output logic [rtu_pkg::RAY_ID_W-1:0]                record_ray_id,
  output logic                                        record_last
);

  localparam int KEYS   = rtu_pkg::MAX_LANES;
  localparam int UNITS  = KEYS / 2;
  localparam int PHASES = 5;

  // FOLDING
  // The ten levels of the 16-key network run as five phases of two levels
  // on one pair of compare levels, the first across register bit 0 and the
  // second across bit 1. For that, the keys are held in a bit-permuted
  // order that changes from phase to phase. In phase p, bit b of a key's
  // network index is register bit PLACE[8p+2b+:2]. The moves out of phases
  // 2 and 3 are the same wiring, so the register takes one of three routes.
  localparam logic [8*PHASES-1:0] PLACE       = {8'hE1, 8'h1E, 8'hE1, 8'hD8, 8'hE4};
  localparam logic [5*PHASES-1:0] SPAN_FIRST  = {5'd16, 5'd16, 5'd8, 5'd4, 5'd2};
  localparam logic [5*PHASES-1:0] SPAN_SECOND = {5'd16, 5'd16, 5'd8, 5'd8, 5'd4};

  function automatic int place(input int phase, input int index);
    place = 0;
    for (int b = 0; b < 4; b++) begin
      if (((index >> b) & 1) != 0)
        place = place | (1 << PLACE[8*phase + 2*b +: 2]);
    end
  endfunction

  function automatic int network_index(input int phase, input int position);
    network_index = 0;
    for (int b = 0; b < 4; b++) begin
      if (((position >> PLACE[8*phase + 2*b +: 2]) & 1) != 0)
        network_index = network_index | (1 << b);
    end
  endfunction

  // A unit sorts up when the bitonic block of its lower key sorts up
  function automatic logic ascending(input int phase, input int level, input int unit);
    int low;
    int span;
    low       = (level == 0) ? 2 * unit : ((unit >> 1) << 2) | (unit & 1);
    span      = (level == 0) ? int'(SPAN_FIRST[5*phase +: 5]) : int'(SPAN_SECOND[5*phase +: 5]);
    ascending = (network_index(phase, low) & span) == 0;
  endfunction

  // KEYS
  // Only the keys {not valid, order(entry), lane} move through the network.
  // The exits stay in lane order, and the lane in each key finds its exit.
  typedef logic [23:0] element_t;

  element_t arrival [KEYS];

  for (genvar i = 0; i < KEYS; i++) begin : g_arrival
    if (i < NUM_LANES) begin : g_lane
      logic [18:0] order;

      assign order = hit_entry[i][18] ? {1'b0, ~hit_entry[i][17:0]} : {1'b1, hit_entry[i][17:0]};
      assign arrival[place(0, i)] = {~hit_valid[i], order, 4'(i)};
    end else begin : g_pad
      assign arrival[place(0, i)] = {1'b1, 19'd0, 4'(i)};
    end
  end

  // COMPARE LEVELS
  element_t                 work [KEYS];
  element_t                 level_one [KEYS];
  element_t                 level_two [KEYS];
  logic [2:0]               phase;
  logic                     busy;
  logic [PHASES-1:0][UNITS-1:0] up_first_table;
  logic [PHASES-1:0][UNITS-1:0] up_second_table;
  logic [UNITS-1:0]         up_first;
  logic [UNITS-1:0]         up_second;

  for (genvar p = 0; p < PHASES; p++) begin : g_phase
    for (genvar u = 0; u < UNITS; u++) begin : g_unit
      assign up_first_table[p][u]  = ascending(p, 0, u);
      assign up_second_table[p][u] = ascending(p, 1, u);
    end
  end

  assign up_first  = up_first_table[phase];
  assign up_second = up_second_table[phase];

  always_comb begin
    for (int i = 0; i < KEYS; i++)
      level_one[i] = work[i];
    for (int u = 0; u < UNITS; u++) begin
      if ((work[2*u] > work[2*u+1]) == up_first[u]) begin
        level_one[2*u]   = work[2*u+1];
        level_one[2*u+1] = work[2*u];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < KEYS; i++)
      level_two[i] = level_one[i];
    for (int u = 0; u < UNITS; u++) begin
      if ((level_one[(u/2)*4 + u%2] > level_one[(u/2)*4 + u%2 + 2]) == up_second[u]) begin
        level_two[(u/2)*4 + u%2]     = level_one[(u/2)*4 + u%2 + 2];
        level_two[(u/2)*4 + u%2 + 2] = level_one[(u/2)*4 + u%2];
      end
    end
  end

  // ROUTES BETWEEN PHASES
  element_t after_first  [KEYS];
  element_t after_second [KEYS];
  element_t after_middle [KEYS];
  element_t sorted       [KEYS];

  for (genvar i = 0; i < KEYS; i++) begin : g_route
    assign after_first[place(1, i)]  = level_two[place(0, i)];
    assign after_second[place(2, i)] = level_two[place(1, i)];
    assign after_middle[place(3, i)] = level_two[place(2, i)];
    assign sorted[i]                 = level_two[place(4, i)];
  end

  // WORK REGISTER
  for (genvar i = 0; i < KEYS; i++) begin : g_work
    always_ff @(posedge clk) begin
      if (!stall) begin
        if (capture) begin
          work[i] <= arrival[i];
        end else if (busy) begin
          case (phase)
            3'd0:    work[i] <= after_first[i];
            3'd1:    work[i] <= after_second[i];
            3'd2:    work[i] <= after_middle[i];
            3'd3:    work[i] <= after_middle[i];
            default: ;
          endcase
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy  <= 1'b0;
      phase <= 3'd0;
    end else if (!stall) begin
      if (capture) begin
        busy  <= 1'b1;
        phase <= 3'd0;
      end else if (busy) begin
        busy  <= phase != 3'd4;
        phase <= phase + 3'd1;
      end
    end
  end

  logic [NUM_LANES-1:0][18:0] exit_held;

  always_ff @(posedge clk) begin
    if (!stall && capture) begin
      exit_held     <= hit_exit;
      record_slot   <= capture_slot;
      record_ray_id <= capture_ray_id;
      record_last   <= capture_last;
    end
  end

  a_spacing: assert property (@(posedge clk) disable iff (rst)
    stall || !capture || !busy || phase == 3'd4);

  // SORTED RECORD
  assign record_write = ~stall & busy & (phase == 3'd4);

  for (genvar i = 0; i < KEYS; i++) begin : g_record
    assign record_key[i] = sorted[i];
    if (i < NUM_LANES) begin : g_lane
      assign record_exit[i] = exit_held[i];
    end else begin : g_pad
      assign record_exit[i] = 19'd0;
    end
  end

endmodule
