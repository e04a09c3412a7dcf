// Stand-in for the top: a register into the block and a register after it.
module top (
  input  clk,
  input  din,
  output dout
);
  wire c0, q0, a1, a2, y, q1;
  BUFx2_ASAP7_75t_L k0 (.A(clk), .Y(c0));
  DFFHQNx1_ASAP7_75t_L launch (.D(din), .CLK(c0), .QN(q0));
  BUFx2_ASAP7_75t_L w1 (.A(q0), .Y(a1));
  BUFx2_ASAP7_75t_L w2 (.A(a1), .Y(a2));
  block u_block (.clk(clk), .din(a2), .dout(y));
  DFFHQNx1_ASAP7_75t_L capture (.D(y), .CLK(c0), .QN(q1));
  BUFx2_ASAP7_75t_L w3 (.A(q1), .Y(dout));
endmodule
