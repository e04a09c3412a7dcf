// Stand-in for the lane: an input into a register through six buffers, a clock tree of two, and a registered output.
module block (
  input  clk,
  input  din,
  output dout
);
  wire d1, d2, d3, d4, d5, d6, c1, c2, q;
  BUFx2_ASAP7_75t_L b1 (.A(din), .Y(d1));
  BUFx2_ASAP7_75t_L b2 (.A(d1), .Y(d2));
  BUFx2_ASAP7_75t_L b3 (.A(d2), .Y(d3));
  BUFx2_ASAP7_75t_L b4 (.A(d3), .Y(d4));
  BUFx2_ASAP7_75t_L b5 (.A(d4), .Y(d5));
  BUFx2_ASAP7_75t_L b6 (.A(d5), .Y(d6));
  BUFx2_ASAP7_75t_L k1 (.A(clk), .Y(c1));
  BUFx2_ASAP7_75t_L k2 (.A(c1), .Y(c2));
  DFFHQNx1_ASAP7_75t_L r (.D(d6), .CLK(c2), .QN(q));
  BUFx2_ASAP7_75t_L o (.A(q), .Y(dout));
endmodule
