// Reset synchronizer, asserted asynchronously and released on the second clock edge.
module rtu_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic first_stage;

  // Both flops keep their asynchronous clear, so they stay out of the scan
  // chains (the kit's scan flops have no clear).
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      first_stage <= 1'b0;
      rst_sync_n  <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      rst_sync_n  <= first_stage;
    end
  end

endmodule
