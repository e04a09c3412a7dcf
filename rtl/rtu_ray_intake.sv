// Ray port with its pin register and the admission rule behind ray_ready.
module rtu_ray_intake #(
  parameter int WAITING_RAYS = 2
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          port_rst,      // also high from the first edge of a reset

  // RAY PORT
  input  logic                          ray_valid,
  input  logic [rtu_pkg::RAY_W-1:0]     ray_data,
  output logic                          ray_ready,

  // LEAVES FROM THE LOADER
  input  logic                          leaf_push,     // first shell of a leaf taken
  input  logic [2:0]                    leaf_rays,     // its ray count minus one
  input  logic                          leaf_soon,     // newest leaf's first pass loaded in time

  // BROADCAST
  input  logic                          first_bcast,   // a ray left for its first pass

  // PIN REGISTER TO RAY SETUP
  output logic                          ray_out_valid,
  output logic [rtu_pkg::RAY_W-1:0]     ray_out,

  output logic                          ev_ray
);

  localparam int WAITING_W = $clog2(WAITING_RAYS + 2);

  logic accept;

  // PIN REGISTER
  // Nothing behind this register holds a ray back, because admission keeps
  // the rays in flight within the ray store, so one entry is enough.
  assign accept = ray_valid & ray_ready;

  always_ff @(posedge clk) begin
    if (rst)
      ray_out_valid <= 1'b0;
    else
      ray_out_valid <= accept;
  end

  always_ff @(posedge clk) begin
    if (accept)
      ray_out <= ray_data;
  end

  assign ev_ray = ray_out_valid;

  // LEAF QUEUE
  // The loader starts a leaf only after the swap of the previous leaf's
  // first pass, so at most two leaves are known here: the one whose rays
  // are being taken and the next.
  logic [1:0] leaf_count;
  logic [2:0] head_rays;
  logic [2:0] next_rays;
  logic [2:0] ray_index;
  logic       leaf_done;
  logic [1:0] count_popped;
  logic [1:0] leaf_count_next;
  logic [2:0] head_popped;
  logic [2:0] head_rays_next;
  logic [2:0] next_rays_next;

  assign leaf_done = accept & (ray_index == head_rays);

  always_comb begin
    count_popped    = leaf_count - 2'(leaf_done);
    head_popped     = leaf_done ? next_rays : head_rays;
    head_rays_next  = head_popped;
    next_rays_next  = next_rays;
    leaf_count_next = count_popped + 2'(leaf_push);

    if (leaf_push && count_popped == 2'd0)
      head_rays_next = leaf_rays;

    if (leaf_push && count_popped == 2'd1)
      next_rays_next = leaf_rays;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      leaf_count <= 2'd0;
      ray_index  <= 3'd0;
    end else begin
      leaf_count <= leaf_count_next;
      if (leaf_done)
        ray_index <= 3'd0;
      else if (accept)
        ray_index <= ray_index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    head_rays <= head_rays_next;
    next_rays <= next_rays_next;
  end

  // WAITING RAYS
  logic [WAITING_W-1:0] waiting;
  logic [WAITING_W-1:0] waiting_next;

  assign waiting_next = waiting + WAITING_W'(accept) - WAITING_W'(first_bcast);

  always_ff @(posedge clk) begin
    if (rst)
      waiting <= '0;
    else
      waiting <= waiting_next;
  end

  // ADMISSION
  // A queue of two means the head leaf is older than the loader's newest
  // one, so its first pass is already loaded.
  logic head_known;
  logic head_loaded;
  logic admit;

  assign head_known  = leaf_count_next != 2'd0;
  assign head_loaded = (leaf_count_next == 2'd2) | leaf_soon;
  assign admit       = head_known & head_loaded & (waiting_next < WAITING_W'(WAITING_RAYS));

  always_ff @(posedge clk) begin
    if (port_rst)
      ray_ready <= 1'b0;
    else
      ray_ready <= admit;
  end

  a_leaf_queue: assert property (@(posedge clk) disable iff (rst) leaf_count_next <= 2'd2);
  a_waiting: assert property (@(posedge clk) disable iff (rst) waiting_next <= WAITING_W'(WAITING_RAYS));

endmodule
