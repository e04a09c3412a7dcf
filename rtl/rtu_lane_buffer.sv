// Shadow and active shell buffers of the lane.
module rtu_lane_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         advance,
  input  logic         load_valid,
  input  logic         load_beat,
  input  logic         load_sel,
  input  logic [287:0] load_data,
  input  logic         swap,
  input  logic [rtu_pkg::ACTIVE_PARTS-1:0] transforming, // a pair in transform stage 1, a copy a part
  output logic [191:0] pair,             // vertex pair for the transform
  output logic         active_valid,
  output logic         active_bad
);

  // BEAT WRITES
  logic       write_low;
  logic       write_high;
  logic [8:0] word_nonfinite;
  logic       beat_bad;

  assign write_low = advance & load_valid & load_sel & ~load_beat;
  assign write_high = advance & load_valid & load_sel & load_beat;

  for (genvar k = 0; k < 9; k++) begin : g_word
    assign word_nonfinite[k] = &load_data[32 * k + 23 +: 8];
  end

  assign beat_bad = |word_nonfinite;

  // SHADOW BUFFER
  logic [287:0] shadow_low;
  logic [287:0] shadow_high;
  logic         shadow_valid;
  logic         shadow_low_bad;
  logic         shadow_high_bad;

  always_ff @(posedge clk) begin
    if (write_low) begin
      shadow_low <= load_data;
      shadow_low_bad <= beat_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (write_high) begin
      shadow_high <= load_data;
      shadow_high_bad <= beat_bad;
    end
  end

  // A beat 1 in the cycle of a swap belongs to the next pass, so it sets the
  // valid bit that the swap would clear.
  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_valid <= 1'b0;
    end else if (write_high) begin
      shadow_valid <= 1'b1;
    end else if (swap) begin
      shadow_valid <= 1'b0;
    end
  end

  // ACTIVE BUFFER
  // The swap stores the vertex pairs (v1, w1), (v0, v2) and (w0, w2), which
  // rotate down after each transform cycle, so the subtractors read bits
  // 191:0 without a selector. Three rotations restore the order for the next
  // ray. Rays are five cycles apart, so a swap never meets a rotation. The
  // data select therefore comes from the valid pipeline, and the broadcast
  // ports reach only the clock enable instead of all 576 selects. Each part
  // of the buffer has its own copy of the select.
  localparam int PART_W = 576 / rtu_pkg::ACTIVE_PARTS;

  logic [575:0] active;
  logic [575:0] rotated;
  logic [575:0] loaded;

  assign rotated = {active[191:0], active[575:192]};
  assign loaded = {shadow_high[287:192], shadow_high[95:0], shadow_low[287:192],
                   shadow_low[95:0], shadow_high[191:96], shadow_low[191:96]};

  for (genvar k = 0; k < rtu_pkg::ACTIVE_PARTS; k++) begin : g_active
    always_ff @(posedge clk) begin
      if (swap | advance & transforming[k]) begin
        active[PART_W * k +: PART_W] <= transforming[k] ? rotated[PART_W * k +: PART_W]
                                                        : loaded[PART_W * k +: PART_W];
      end
    end
  end

  assign pair = active[191:0];

  always_ff @(posedge clk) begin
    if (swap) begin
      active_bad <= shadow_low_bad | shadow_high_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active_valid <= 1'b0;
    end else if (swap) begin
      active_valid <= shadow_valid;
    end
  end

endmodule
