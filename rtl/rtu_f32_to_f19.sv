// Rounding of binary32 to the 19-bit format, optionally saturating.
module rtu_f32_to_f19 (
  input  logic [31:0] a,
  input  logic        saturate,
  output logic [18:0] y
);

  // OPERAND CLASSES
  logic nonfinite;
  logic infinite;
  logic zero;

  assign nonfinite = &a[30:23];
  assign infinite = nonfinite & ~|a[22:0];
  assign zero = ~|a[30:23];

  // ROUNDING
  logic       increment;
  logic [9:0] fraction;
  logic       carry;
  logic       overflow;

  assign increment = a[12] & (|a[11:0] | a[13]);
  assign fraction = a[22:13] + 10'(increment);
  assign carry = increment & &a[22:13];
  assign overflow = carry & &a[30:24] & ~a[23];

  // RESULT
  // Saturation takes infinities and rounding overflow to the largest finite
  // value of the same sign, and leaves a NaN non-finite.
  always_comb begin
    if ((infinite | overflow) & saturate) begin
      y = {a[31], rtu_pkg::F19_MAX_FINITE[17:0]};
    end else if (nonfinite | overflow) begin
      y = rtu_pkg::F19_NONFINITE[18:0];
    end else if (zero) begin
      y = 19'd0;
    end else begin
      y = {a[31], a[30:23] + 8'(carry), fraction};
    end
  end

endmodule
