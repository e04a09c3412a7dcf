// Multiplier of the 19-bit format.
module rtu_f19_mul (
  input  logic [18:0] a,
  input  logic [18:0] b,
  output logic [18:0] y
);

  // OPERAND CLASSES
  logic nonfinite;
  logic zero;

  assign nonfinite = &a[17:10] | &b[17:10];
  assign zero = ~|a[17:10] | ~|b[17:10];

  // BOOTH DIGITS
  logic [10:0] multiplicand;
  logic [12:0] multiplier;  // b[-1] at bit 0, zero above the hidden bit
  logic [5:0]  digit_one;
  logic [5:0]  digit_two;
  logic [5:0]  digit_negative;
  logic [11:0] partial [6];

  assign multiplicand = {1'b1, a[9:0]};
  assign multiplier = {2'b01, b[9:0], 1'b0};

  for (genvar i = 0; i < 6; i++) begin : g_booth
    assign digit_one[i] = multiplier[2*i+1] ^ multiplier[2*i];
    assign digit_two[i] = multiplier[2*i+2] ? ~multiplier[2*i+1] & ~multiplier[2*i] : multiplier[2*i+1] & multiplier[2*i];
    assign digit_negative[i] = multiplier[2*i+2];
    assign partial[i] = (({12{digit_one[i]}} & {1'b0, multiplicand}) | ({12{digit_two[i]}} & {multiplicand, 1'b0})) ^ {12{digit_negative[i]}};
  end

  // PARTIAL PRODUCT ROWS
  // Sign extension is replaced by the constant pattern {1, ~s} on each row,
  // and 2^9 is added for rounding. The sum is the product plus 2^9, mod 2^22.
  logic [21:0] row [6];

  assign row[0] = {7'd0, ~digit_negative[0], digit_negative[0], digit_negative[0], partial[0]};
  assign row[1] = {6'd0, 1'b1, ~digit_negative[1], partial[1], 1'b0, digit_negative[0]};
  assign row[2] = {4'd0, 1'b1, ~digit_negative[2], partial[2], 1'b0, digit_negative[1], 2'd0};
  assign row[3] = {2'd0, 1'b1, ~digit_negative[3], partial[3], 1'b0, digit_negative[2], 4'd0};
  assign row[4] = {1'b1, ~digit_negative[4], partial[4], 1'b0, digit_negative[3], 6'd0};
  assign row[5] = {partial[5], 1'b1, digit_negative[4], 8'd0};

  // CARRY-SAVE TREE
  logic [21:0] sum_1a;
  logic [21:0] carry_1a;
  logic [21:0] sum_1b;
  logic [21:0] carry_1b;
  logic [21:0] sum_2;
  logic [21:0] carry_2;
  logic [21:0] sum_row;
  logic [21:0] carry_row;

  assign sum_1a = row[0] ^ row[1] ^ row[2];
  assign carry_1a = {(row[0][20:0] & row[1][20:0]) | (row[0][20:0] & row[2][20:0]) | (row[1][20:0] & row[2][20:0]), 1'b0};
  assign sum_1b = row[3] ^ row[4] ^ row[5];
  assign carry_1b = {(row[3][20:0] & row[4][20:0]) | (row[3][20:0] & row[5][20:0]) | (row[4][20:0] & row[5][20:0]), 1'b0};
  assign sum_2 = sum_1a ^ carry_1a ^ sum_1b;
  assign carry_2 = {(sum_1a[20:0] & carry_1a[20:0]) | (sum_1a[20:0] & sum_1b[20:0]) | (carry_1a[20:0] & sum_1b[20:0]), 1'b0};
  assign sum_row = sum_2 ^ carry_2 ^ carry_1b;
  assign carry_row = {(sum_2[20:0] & carry_2[20:0]) | (sum_2[20:0] & carry_1b[20:0]) | (carry_2[20:0] & carry_1b[20:0]), 1'b0};

  // FINAL ADDITION
  // The upper half is formed plain and plus one, and the carries of the
  // lower half choose between them for both rounding positions. A row of
  // half adders at bit 10 leaves the upper half without a carry in.
  logic [10:0] lower;
  logic [11:0] upper_half;
  logic [11:0] upper_carry;
  logic [10:0] carry_generate;
  logic [10:0] carry_propagate;
  logic [10:0] upper;
  logic [10:0] upper_next;

  assign lower = {1'b0, sum_row[9:0]} + {1'b0, carry_row[9:0]};
  assign upper_half = sum_row[21:10] ^ carry_row[21:10];
  assign upper_carry = {sum_row[20:10] & carry_row[20:10], 1'b0};

  always_comb begin
    carry_generate = upper_half[11:1] & upper_carry[11:1];
    carry_propagate = upper_half[11:1] ^ upper_carry[11:1];
    for (int span = 1; span < 11; span = span * 2) begin
      for (int i = 10; i >= span; i--) begin
        carry_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[i-span]);
        carry_propagate[i] = carry_propagate[i] & carry_propagate[i-span];
      end
    end
  end

  assign upper = upper_half[11:1] ^ upper_carry[11:1] ^ {carry_generate[9:0], 1'b0};
  assign upper_next = upper_half[11:1] ^ upper_carry[11:1] ^ {carry_generate[9:0] | carry_propagate[9:0], 1'b1};

  // ROUNDING
  // The lower half's carry and top bit give the bits of the sum at both
  // rounding positions. At a tie the sum holds exactly the half unit below
  // the kept bits, so the low bits of the sum are zero, and their zero test
  // needs no carries.
  logic        truncated_low_bit;
  logic [10:0] truncated_upper;
  logic [10:0] rounded_high;
  logic [9:0]  zero_terms;
  logic        tie_low;
  logic        tie_high;
  logic        high;
  logic [9:0]  fraction;

  assign truncated_low_bit = upper_half[0] ^ lower[10];
  assign truncated_upper = upper_half[0] & lower[10] ? upper_next : upper;
  assign rounded_high = (upper_half[0] & lower[10]) | (upper_half[0] & lower[9]) | (lower[10] & lower[9]) ? upper_next : upper;
  assign zero_terms = ~(sum_row[9:0] ^ carry_row[9:0] ^ {sum_row[8:0] | carry_row[8:0], 1'b0});
  assign tie_low = &zero_terms;
  assign tie_high = &zero_terms[8:0] & lower[9] & truncated_low_bit;
  assign high = truncated_upper[10];
  assign fraction = high ? {rounded_high[9:1], rounded_high[0] & ~tie_high} : {truncated_upper[8:0], truncated_low_bit & ~tie_low};

  // EXPONENT
  logic signed [9:0] exponent;
  logic signed [9:0] exponent_next;
  logic              overflow;
  logic              underflow;

  assign exponent = $signed({2'b00, a[17:10]}) + $signed({2'b00, b[17:10]}) - 10'sd127;
  assign exponent_next = $signed({2'b00, a[17:10]}) + $signed({2'b00, b[17:10]}) - 10'sd126;
  assign overflow = high ? exponent_next >= 10'sd255 : exponent >= 10'sd255;
  assign underflow = high ? exponent_next <= 10'sd0 : exponent <= 10'sd0;

  // RESULT
  always_comb begin
    if (nonfinite | overflow) begin
      y = rtu_pkg::F19_NONFINITE[18:0];
    end else if (zero | underflow) begin
      y = 19'd0;
    end else begin
      y = {a[18] ^ b[18], high ? exponent_next[7:0] : exponent[7:0], fraction};
    end
  end

endmodule
