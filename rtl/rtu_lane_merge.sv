// Interval merge: the roots of a ray's five faces into one widened interval.
module rtu_lane_merge (
  input  logic        clk,
  input  logic        rst,
  input  logic        advance,
  input  logic        merge_enable,
  input  logic        merge_first,
  input  logic        result_valid,
  input  logic [18:0] root_low,
  input  logic [18:0] root_high,
  input  logic        root_any,
  input  logic        root_odd,
  input  logic [18:0] tmin,
  input  logic [18:0] tmax,
  output logic        hit_valid,
  output logic [18:0] hit_entry,
  output logic [18:0] hit_exit
);

  localparam logic [17:0] MAX_MAGNITUDE = 18'h3FBFF;

  function automatic logic [18:0] order_key(input logic [18:0] value);
    if (value[17:10] == 8'd0) begin
      order_key = 19'h40000;
    end else if (value[18]) begin
      order_key = {1'b0, ~value[17:0]};
    end else begin
      order_key = {1'b1, value[17:0]};
    end
  endfunction

  // RUNNING COUNT AND BOUNDS
  // The count is kept as its parity and whether it is zero, which is all the
  // interval rule reads.
  logic        any;
  logic        odd;
  logic [18:0] lowest;
  logic [18:0] highest;
  logic        take_low;
  logic        take_high;

  assign take_low = root_any & (merge_first | ~any | (order_key(root_low) < order_key(lowest)));
  assign take_high = root_any & (merge_first | ~any | (order_key(root_high) > order_key(highest)));

  always_ff @(posedge clk) begin
    if (merge_enable) begin
      any <= root_any | (~merge_first & any);
      odd <= root_odd ^ (~merge_first & odd);
    end
  end

  always_ff @(posedge clk) begin
    if (merge_enable & take_low) begin
      lowest <= root_low;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_enable & take_high) begin
      highest <= root_high;
    end
  end

  // WIDENING
  function automatic logic [18:0] step_down(input logic [18:0] value);
    logic [17:0] below;
    below = value[17:0] - 18'd1;
    if (value[17:10] == 8'd0) begin
      step_down = 19'h40400;
    end else if (value[18]) begin
      step_down = {1'b1, value[17:0] >= MAX_MAGNITUDE ? MAX_MAGNITUDE : value[17:0] + 18'd1};
    end else if (below[17:10] == 8'd0) begin
      step_down = 19'd0;
    end else begin
      step_down = {1'b0, below};
    end
  endfunction

  function automatic logic [18:0] step_up(input logic [18:0] value);
    logic [17:0] below;
    below = value[17:0] - 18'd1;
    if (value[17:10] == 8'd0) begin
      step_up = 19'h00400;
    end else if (~value[18]) begin
      step_up = {1'b0, value[17:0] >= MAX_MAGNITUDE ? MAX_MAGNITUDE : value[17:0] + 18'd1};
    end else if (below[17:10] == 8'd0) begin
      step_up = 19'd0;
    end else begin
      step_up = {1'b1, below};
    end
  endfunction

  // OUTPUT REGISTERS
  // An odd root count means the ray starts or ends inside the shell, so the
  // interval is the whole t range. Without a hit the interval reads as zero.
  logic        hit;
  logic [18:0] entry_bound;
  logic [18:0] exit_bound;

  assign hit = result_valid & any;
  assign entry_bound = odd ? tmin : lowest;
  assign exit_bound = odd ? tmax : highest;

  // The reset is folded into the load enable, so that the stall reaches a
  // clock gate and not the data input of every bit.
  always_ff @(posedge clk) begin
    if (rst | advance) begin
      hit_valid <= ~rst & hit;
      hit_entry <= ~rst & hit ? step_down(entry_bound) : 19'd0;
      hit_exit <= ~rst & hit ? step_up(exit_bound) : 19'd0;
    end
  end

endmodule
