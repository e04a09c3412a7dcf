// Ray port with its skid buffer and the admission rule behind ray_ready.
module rtu_ray_intake #(
  parameter int WAITING_RAYS = 2
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          port_rst,      // also high from the first edge of a reset
  input  logic                          stall,

  // RAY PORT
  input  logic                          ray_valid,
  input  logic [rtu_pkg::RAY_W-1:0]     ray_data,
  output logic                          ray_ready,

  // LEAVES FROM THE LOADER
  input  logic                          leaf_push,     // first shell of a leaf taken, held in a stall
  input  logic [2:0]                    leaf_rays,     // its ray count minus one
  input  logic                          leaf_soon,     // newest leaf's first pass loaded in time

  // BROADCAST
  input  logic                          first_bcast,   // a ray left for its first pass

  // HEAD ENTRY TO RAY SETUP
  output logic                          ray_out_valid,
  output logic [rtu_pkg::RAY_W-1:0]     ray_out,

  output logic                          ev_ray
);

  localparam int WAITING_W = $clog2(WAITING_RAYS + 2);

  // SKID BUFFER
  // The intake keeps taking rays while the stall holds ray setup, which
  // takes the head entry only in a cycle without stall. A ray taken before
  // ray_ready has seen a stall waits in the second entry. The head entry
  // is the pin register, so a ray reaches setup with no added cycle.
  logic                      accept;
  logic                      take;
  logic                      skid_valid;
  logic [rtu_pkg::RAY_W-1:0] skid_data;
  logic                      head_free;
  logic [1:0]                held_next;

  assign accept    = ray_valid & ray_ready;
  assign take      = ray_out_valid & ~stall;
  assign head_free = ~ray_out_valid | take;

  always_ff @(posedge clk) begin
    if (rst) begin
      ray_out_valid <= 1'b0;
      skid_valid    <= 1'b0;
    end else begin
      if (head_free)
        ray_out_valid <= skid_valid | accept;
      skid_valid <= head_free ? skid_valid & accept : skid_valid | accept;
    end
  end

  // Both entries take the port's data in every cycle that ray_ready is
  // high and they could hold a ray taken then, whether or not one is
  // offered: an entry's data counts only with its valid bit. So ray_valid
  // reaches the valid bits alone, not the 272 bits of each entry.
  always_ff @(posedge clk) begin
    if (head_free && skid_valid)
      ray_out <= skid_data;
    else if (head_free && ray_ready)
      ray_out <= ray_data;
  end

  always_ff @(posedge clk) begin
    if (ray_ready && !(skid_valid && !head_free))
      skid_data <= ray_data;
  end

  assign held_next = 2'(ray_out_valid) + 2'(skid_valid) + 2'(accept) - 2'(take);

  always_ff @(posedge clk) begin
    if (rst)
      ev_ray <= 1'b0;
    else
      ev_ray <= accept;
  end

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
  logic       push;

  // The loader holds its push through a stall, so it counts once
  assign push      = leaf_push & ~stall;
  assign leaf_done = accept & (ray_index == head_rays);

  always_comb begin
    count_popped    = leaf_count - 2'(leaf_done);
    head_popped     = leaf_done ? next_rays : head_rays;
    head_rays_next  = head_popped;
    next_rays_next  = next_rays;
    leaf_count_next = count_popped + 2'(push);

    if (push && count_popped == 2'd0)
      head_rays_next = leaf_rays;

    if (push && count_popped == 2'd1)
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
  assign admit       = head_known & head_loaded & (waiting_next < WAITING_W'(WAITING_RAYS)) & (held_next < 2'd2);

  always_ff @(posedge clk) begin
    if (port_rst)
      ray_ready <= 1'b0;
    else
      ray_ready <= admit;
  end

  a_leaf_queue: assert property (@(posedge clk) disable iff (rst) leaf_count_next <= 2'd2);
  a_skid: assert property (@(posedge clk) disable iff (rst) held_next <= 2'd2);
  a_waiting: assert property (@(posedge clk) disable iff (rst) waiting_next <= WAITING_W'(WAITING_RAYS));

endmodule
