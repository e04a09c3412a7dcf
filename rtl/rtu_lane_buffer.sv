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
  input  logic         rotate,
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
  logic [575:0] active;

  // The vertex pairs (v0, v1), (v2, w0) and (w1, w2) rotate down after each
  // transform cycle, so the subtractors read bits 191:0 without a selector.
  // Three rotations restore the order for the next ray.
  always_ff @(posedge clk) begin
    if (swap) begin
      active <= {shadow_high, shadow_low};
    end else if (rotate) begin
      active <= {active[191:0], active[575:192]};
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
