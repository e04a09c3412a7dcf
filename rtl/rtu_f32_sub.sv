// Binary32 subtractor with flush to zero and a single non-finite code.
module rtu_f32_sub (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  localparam logic [31:0] NONFINITE = 32'h7FC0_0000;

  // OPERAND CLASSES
  logic        nonfinite;
  logic        a_normal;
  logic        b_normal;
  logic        b_sign;
  logic        effective_subtract;
  logic [23:0] a_significand;
  logic [23:0] b_significand;

  assign nonfinite = &a[30:23] | &b[30:23];
  assign a_normal = |a[30:23];
  assign b_normal = |b[30:23];
  assign b_sign = ~b[31];
  assign effective_subtract = a[31] ^ b_sign;
  assign a_significand = {1'b1, a[22:0]};
  assign b_significand = {1'b1, b[22:0]};

  // ORDER BY EXPONENT
  // The far path takes its operands in exponent order, which is the order
  // of magnitude wherever it is used.
  logic [8:0]  difference_ab;  // exponent differences with borrow
  logic [8:0]  difference_ba;
  logic        a_below;
  logic        close;
  logic [7:0]  large_exponent;
  logic [23:0] large_significand;
  logic        far_sign;

  assign difference_ab = {1'b0, a[30:23]} - {1'b0, b[30:23]};
  assign difference_ba = {1'b0, b[30:23]} - {1'b0, a[30:23]};
  assign a_below = difference_ab[8];
  assign close = a_below ? ~|difference_ba[7:1] : ~|difference_ab[7:1];
  assign large_exponent = a_below ? b[30:23] : a[30:23];
  assign large_significand = a_below ? b_significand : a_significand;
  assign far_sign = a_below ? b_sign : a[31];

  // ALIGNMENT
  // Both operands are shifted, each by its own exponent difference, so that
  // the shifters start before the order is known. The low bits of the
  // difference come first, so the shift by one place is done first.
  logic [49:0] a_shifted;
  logic [49:0] b_shifted;
  logic [27:0] a_aligned;
  logic [27:0] b_aligned;
  logic [27:0] small_aligned;

  always_comb begin
    a_shifted = {a_significand, 26'd0};
    b_shifted = {b_significand, 26'd0};
    for (int i = 0; i < 5; i++) begin
      if (difference_ba[i]) begin
        a_shifted = a_shifted >> (1 << i);
      end
      if (difference_ab[i]) begin
        b_shifted = b_shifted >> (1 << i);
      end
    end
  end

  assign a_aligned = |difference_ba[7:5] ? 28'd1 : {1'b0, a_shifted[49:24], |a_shifted[23:0]};
  assign b_aligned = |difference_ab[7:5] ? 28'd1 : {1'b0, b_shifted[49:24], |b_shifted[23:0]};
  assign small_aligned = a_below ? a_aligned : b_aligned;

  // FAR PATH SUMS
  // Each sum already holds the half unit of one rounding position: bit 2
  // for a result in [1, 2), bit 3 above it and bit 1 below it. The carry
  // in of a subtraction goes into the free bit 0.
  logic [27:0] addend;
  logic [27:0] large_middle;
  logic [27:0] large_outer;
  logic [27:0] sum_middle;
  logic [27:0] sum_outer;

  assign addend = effective_subtract ? ~small_aligned : small_aligned;
  assign large_middle = {1'b0, large_significand, 2'b10, effective_subtract};
  assign large_outer = effective_subtract ? {1'b0, large_significand, 3'b011} : {({1'b0, large_significand} + 25'd1), 3'b000};
  assign sum_middle = large_middle + addend;
  assign sum_outer = large_outer + addend;

  // FAR PATH ROUNDING
  // A tie leaves all bits below the kept ones at zero, and then the last
  // kept bit is cleared.
  logic        far_high;
  logic        far_low;
  logic [22:0] far_fraction;
  logic [7:0]  far_exponent;
  logic        far_overflow;
  logic        far_underflow;

  assign far_high = ~effective_subtract & sum_middle[27];
  assign far_low = effective_subtract & ~sum_outer[26];

  always_comb begin
    if (far_high) begin
      far_fraction = {sum_outer[26:5], sum_outer[4] & |sum_outer[3:0]};
    end else if (far_low) begin
      far_fraction = {sum_outer[24:3], sum_outer[2] & |sum_outer[1:0]};
    end else begin
      far_fraction = {sum_middle[25:4], sum_middle[3] & |sum_middle[2:0]};
    end
  end

  assign far_exponent = far_high ? large_exponent + 8'd1 : far_low ? large_exponent - 8'd1 : large_exponent;
  assign far_overflow = far_high & &large_exponent[7:1];
  assign far_underflow = ~|large_exponent[7:1] & (far_low | ~large_exponent[0]);

  // NEAR PATH
  // A subtraction with exponents at most one apart is exact, and only there
  // can more than one leading bit cancel.
  logic        half_step;
  logic [25:0] near_ab;
  logic [24:0] near_ba;
  logic        near_swap;
  logic        near_sign;
  logic [24:0] near_difference;
  logic        near;
  logic [4:0]  near_zeros;
  logic [24:0] near_normalized;
  logic [8:0]  near_exponent;

  assign half_step = a[23] ^ b[23];
  assign near_ab = {1'b0, a_significand, 1'b0} - (half_step ? {2'b00, b_significand} : {1'b0, b_significand, 1'b0});
  assign near_ba = {b_significand, 1'b0} - (half_step ? {1'b0, a_significand} : {a_significand, 1'b0});
  assign near_swap = half_step ? a_below : near_ab[25];
  assign near_sign = near_swap ? b_sign : a[31];
  assign near_difference = near_swap ? near_ba : near_ab[24:0];
  assign near = effective_subtract & close & ~near_difference[24];

  always_comb begin
    near_zeros = 5'd25;
    for (int i = 0; i < 25; i++) begin
      if (near_difference[i]) begin
        near_zeros = 5'(24 - i);
      end
    end
  end

  assign near_normalized = near_difference << near_zeros;
  assign near_exponent = {1'b0, large_exponent} - {4'd0, near_zeros};

  // RESULT
  // The datapath takes every hidden bit as 1, so a zero operand is handled
  // here and gives the other operand.
  always_comb begin
    if (nonfinite) begin
      y = NONFINITE;
    end else if (~a_normal) begin
      y = b_normal ? {b_sign, b[30:0]} : 32'd0;
    end else if (~b_normal) begin
      y = a;
    end else if (near) begin
      if (~|near_difference | near_exponent[8] | ~|near_exponent[7:0]) begin
        y = 32'd0;
      end else begin
        y = {near_sign, near_exponent[7:0], near_normalized[23:1]};
      end
    end else if (far_underflow) begin
      y = 32'd0;
    end else if (far_overflow) begin
      y = NONFINITE;
    end else begin
      y = {far_sign, far_exponent, far_fraction};
    end
  end

endmodule
