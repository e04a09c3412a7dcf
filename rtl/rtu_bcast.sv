// Ray broadcast to the lanes, one ray every five cycles, and the delay line that meets their hits.
module rtu_bcast #(
  parameter  int STORE_DEPTH = 10,
  localparam int INDEX_W     = $clog2(STORE_DEPTH)
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          stall,

  // RAY STORE
  output logic [INDEX_W-1:0]            read_index,
  output logic                          read_free,
  input  logic                          read_ready,
  input  logic                          read_ray_ok,
  input  logic [95:0]                   read_origin,
  input  logic [5:0]                    read_axes,
  input  logic [56:0]                   read_shear,
  input  logic [18:0]                   read_tmin,
  input  logic [18:0]                   read_tmax,
  input  logic [rtu_pkg::RAY_ID_W-1:0]  read_ray_id,

  // LOADED PASS
  input  logic                          pass_ready,
  input  logic [rtu_pkg::SLOT_W-1:0]    pass_slot,
  input  logic [2:0]                    pass_rays,
  input  logic                          pass_final,
  input  logic                          pass_first,
  output logic                          pass_take,

  output logic                          first_bcast,

  // BROADCAST REGISTER
  output logic                          bcast_valid,
  output logic                          bcast_swap,
  output logic                          bcast_ray_ok,
  output logic [95:0]                   bcast_origin,
  output logic [5:0]                    bcast_axes,
  output logic [56:0]                   bcast_shear,
  output logic [18:0]                   bcast_tmin,
  output logic [18:0]                   bcast_tmax,

  // RAYS LEAVING THE LANES
  output logic                          done_valid,
  output logic [rtu_pkg::SLOT_W-1:0]    done_slot,
  output logic [rtu_pkg::RAY_ID_W-1:0]  done_ray_id,
  output logic                          done_last
);

  localparam int LATENCY  = rtu_pkg::LANE_LATENCY;
  localparam int GAP      = rtu_pkg::RAY_SLOT_CYCLES - 1;
  localparam int GAP_W    = $clog2(rtu_pkg::RAY_SLOT_CYCLES);
  localparam int FLIGHT   = LATENCY / rtu_pkg::RAY_SLOT_CYCLES + 1;
  localparam int FLIGHT_W = $clog2(FLIGHT);
  localparam int META_W   = rtu_pkg::SLOT_W + rtu_pkg::RAY_ID_W + 1;

  // CURRENT PASS
  logic                          pass_on;
  logic [2:0]                    ray_number;
  logic [rtu_pkg::SLOT_W-1:0]    slot_held;
  logic [2:0]                    rays_held;
  logic                          final_held;
  logic                          first_held;
  logic [INDEX_W-1:0]            leaf_base;
  logic [GAP_W-1:0]              spacing;

  logic [rtu_pkg::SLOT_W-1:0]    ray_slot;
  logic [2:0]                    ray_count;
  logic                          ray_final;
  logic                          ray_first;
  logic [2:0]                    ray_position;
  logic                          ray_last;
  logic                          load;
  logic [INDEX_W-1:0]            index_next;

  assign ray_slot     = pass_on ? slot_held  : pass_slot;
  assign ray_count    = pass_on ? rays_held  : pass_rays;
  assign ray_final    = pass_on ? final_held : pass_final;
  assign ray_first    = pass_on ? first_held : pass_first;
  assign ray_position = pass_on ? ray_number : 3'd0;
  assign ray_last     = ray_position == ray_count;

  // A pass starts only once its last beat is on the load bus, so the lanes
  // have written their shadow buffers before the swap reaches them.
  assign load        = ~stall & (spacing == '0) & read_ready & (pass_on | pass_ready);
  assign pass_take   = load & ~pass_on;
  assign first_bcast = load & ray_first;
  assign read_free   = load & ray_final;
  assign index_next  = (read_index == INDEX_W'(STORE_DEPTH - 1)) ? '0 : read_index + 1'b1;

  // A pass that is not the leaf's last replays the leaf from its base
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_on    <= 1'b0;
      ray_number <= 3'd0;
      read_index <= '0;
      leaf_base  <= '0;
      spacing    <= '0;
    end else if (!stall) begin
      if (load) begin
        spacing    <= GAP_W'(GAP);
        pass_on    <= ~ray_last;
        ray_number <= ray_position + 3'd1;
        read_index <= (ray_last && !ray_final) ? leaf_base : index_next;
        if (ray_last && ray_final)
          leaf_base <= index_next;
      end else if (spacing != '0) begin
        spacing <= spacing - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_take) begin
      slot_held  <= pass_slot;
      rays_held  <= pass_rays;
      final_held <= pass_final;
      first_held <= pass_first;
    end
  end

  // BROADCAST REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      bcast_valid <= 1'b0;
      bcast_swap  <= 1'b0;
    end else if (!stall) begin
      bcast_valid <= load;
      bcast_swap  <= pass_take;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      bcast_ray_ok <= read_ray_ok;
      bcast_origin <= read_origin;
      bcast_axes   <= read_axes;
      bcast_shear  <= read_shear;
      bcast_tmin   <= read_tmin;
      bcast_tmax   <= read_tmax;
    end
  end

  // DELAY LINE
  // The valid bits run the lanes' full latency. The slot, ray ID and
  // last-ray flag wait in a queue as deep as the rays that can be in the
  // lanes at once, and leave it when their valid bit does.
  logic [LATENCY:1]      chain;
  logic [META_W-1:0]     meta [FLIGHT];
  logic [FLIGHT_W-1:0]   write_slot;
  logic [FLIGHT_W-1:0]   read_slot;
  logic                  done_take;

  always_ff @(posedge clk) begin
    if (rst)
      chain <= '0;
    else if (!stall)
      chain <= {chain[LATENCY-1:1], bcast_valid};
  end

  assign done_valid = chain[LATENCY];
  assign done_take  = done_valid & ~stall;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= '0;
      read_slot  <= '0;
    end else begin
      if (load)
        write_slot <= (write_slot == FLIGHT_W'(FLIGHT - 1)) ? '0 : write_slot + 1'b1;
      if (done_take)
        read_slot <= (read_slot == FLIGHT_W'(FLIGHT - 1)) ? '0 : read_slot + 1'b1;
    end
  end

  for (genvar f = 0; f < FLIGHT; f++) begin : g_meta
    always_ff @(posedge clk) begin
      if (load && write_slot == FLIGHT_W'(f))
        meta[f] <= {ray_slot, read_ray_id, ray_last};
    end
  end

  assign {done_slot, done_ray_id, done_last} = meta[read_slot];

endmodule
