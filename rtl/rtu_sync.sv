// Two-flop synchronizer for levels that enter the clock domain of its instance.
module rtu_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,      // from another clock domain
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;

  // No reset, so nothing but d reaches the first stage. The power-up state
  // is flushed by the second clock edge.
  always_ff @(posedge clk) begin
    first_stage <= d;
    q           <= first_stage;
  end

endmodule
