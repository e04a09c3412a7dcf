// Lane tile: tests the broadcast ray against the lane's own shell.
module rtu_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         stall,
  input  logic         bcast_valid,
  input  logic         bcast_swap,
  input  logic         bcast_ray_ok,
  input  logic [95:0]  bcast_origin,
  input  logic [5:0]   bcast_axes,
  input  logic [56:0]  bcast_shear,
  input  logic [18:0]  bcast_tmin,
  input  logic [18:0]  bcast_tmax,
  input  logic         load_valid,
  input  logic         load_beat,
  input  logic         load_sel,
  input  logic [287:0] load_data,
  output logic         hit_valid,
  output logic [18:0]  hit_entry,
  output logic [18:0]  hit_exit,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // Chains are stitched by the flow's scan step.
  assign scan_out = 4'd0;

  // SHELL AND RAY
  logic [191:0] pair;
  logic         shell_valid;
  logic         shell_bad;
  logic [95:0]  origin;
  logic [5:0]   axes;
  logic [56:0]  shear;
  logic [18:0]  tmin;
  logic [18:0]  tmax;
  logic         ray_ok;

  // SEQUENCER
  // Face 0 enters the solver six cycles after bcast_valid, and the merge and
  // the output register take six cycles after the solver's last stage.
  localparam int SOLVER_STAGES = rtu_pkg::LANE_LATENCY - 12;

  logic        advance;
  logic        ray_load;
  logic        swap;
  logic [rtu_pkg::ACTIVE_PARTS-1:0] transforming;
  logic [3:1]  transform_enable;
  logic [2:0]  vertex_write;
  logic [2:0]  history_load;
  logic [2:0]  edge_load;
  logic [4:0]  front_select;
  logic [4:0]  cross_select;
  logic [4:0]  edge_first_select;
  logic [4:0]  edge_select;
  logic [SOLVER_STAGES:1] face_enable;
  logic        root_enable;
  logic        u_divide_enable;
  logic        v_divide_enable;
  logic        check_good;
  logic [18:0] check_tmin;
  logic [18:0] check_tmax;
  logic        merge_enable;
  logic        merge_first;
  logic        result_valid;
  logic [18:0] result_tmin;
  logic [18:0] result_tmax;

  rtu_lane_ctrl u_ctrl (
    .clk(clk),
    .rst(rst),
    .stall(stall),
    .bcast_valid(bcast_valid),
    .bcast_swap(bcast_swap),
    .ray_ok(ray_ok),
    .tmin(tmin),
    .tmax(tmax),
    .shell_valid(shell_valid),
    .shell_bad(shell_bad),
    .advance(advance),
    .ray_load(ray_load),
    .swap(swap),
    .transforming(transforming),
    .transform_enable(transform_enable),
    .vertex_write(vertex_write),
    .history_load(history_load),
    .edge_load(edge_load),
    .front_select(front_select),
    .cross_select(cross_select),
    .edge_first_select(edge_first_select),
    .edge_select(edge_select),
    .face_enable(face_enable),
    .root_enable(root_enable),
    .u_divide_enable(u_divide_enable),
    .v_divide_enable(v_divide_enable),
    .check_good(check_good),
    .check_tmin(check_tmin),
    .check_tmax(check_tmax),
    .merge_enable(merge_enable),
    .merge_first(merge_first),
    .result_valid(result_valid),
    .result_tmin(result_tmin),
    .result_tmax(result_tmax)
  );

  // SHELL BUFFERS
  rtu_lane_buffer u_buffer (
    .clk(clk),
    .rst(rst),
    .advance(advance),
    .load_valid(load_valid),
    .load_beat(load_beat),
    .load_sel(load_sel),
    .load_data(load_data),
    .swap(swap),
    .transforming(transforming),
    .pair(pair),
    .active_valid(shell_valid),
    .active_bad(shell_bad)
  );

  // RAY INPUT REGISTER
  always_ff @(posedge clk) begin
    if (ray_load) begin
      origin <= bcast_origin;
      axes <= bcast_axes;
      shear <= bcast_shear;
      tmin <= bcast_tmin;
      tmax <= bcast_tmax;
      ray_ok <= bcast_ray_ok;
    end
  end

  // VERTEX TRANSFORM
  logic [341:0] vertices;

  rtu_lane_transform u_transform (
    .clk(clk),
    .pair(pair),
    .origin(origin),
    .axes(axes),
    .shear(shear),
    .stage_enable(transform_enable),
    .vertex_write(vertex_write),
    .vertices(vertices)
  );

  // FACE SOLVER
  logic [18:0] root_low;
  logic [18:0] root_high;
  logic        root_any;
  logic        root_odd;

  rtu_lane_face u_face (
    .clk(clk),
    .stage_enable(face_enable),
    .root_enable(root_enable),
    .u_divide_enable(u_divide_enable),
    .v_divide_enable(v_divide_enable),
    .history_load(history_load),
    .edge_load(edge_load),
    .front_select(front_select),
    .cross_select(cross_select),
    .edge_first_select(edge_first_select),
    .edge_select(edge_select),
    .vertices(vertices),
    .ray_good(check_good),
    .tmin(check_tmin),
    .tmax(check_tmax),
    .root_low(root_low),
    .root_high(root_high),
    .root_any(root_any),
    .root_odd(root_odd)
  );

  // INTERVAL MERGE
  rtu_lane_merge u_merge (
    .clk(clk),
    .rst(rst),
    .advance(advance),
    .merge_enable(merge_enable),
    .merge_first(merge_first),
    .result_valid(result_valid),
    .root_low(root_low),
    .root_high(root_high),
    .root_any(root_any),
    .root_odd(root_odd),
    .tmin(result_tmin),
    .tmax(result_tmax),
    .hit_valid(hit_valid),
    .hit_entry(hit_entry),
    .hit_exit(hit_exit)
  );

endmodule
