// Shell loader: beats to the lanes' shadow buffers in passes, and the shell-ID table of the leaf slots.
module rtu_shell_loader #(
  parameter int NUM_LANES = 16
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               port_rst,     // also high from the first edge of a reset
  input  logic                               stall,

  // SHELL PORT
  input  logic                               shell_valid,
  input  logic [rtu_pkg::SHELL_W-1:0]        shell_data,
  output logic                               shell_ready,

  input  logic [rtu_pkg::MAX_LANES-1:0]      lane_mask,

  // LOAD BUS
  output logic                               load_valid,
  output logic                               load_beat,
  output logic [rtu_pkg::LOAD_W-1:0]         load_data,
  output logic [NUM_LANES-1:0]               load_sel,

  // LOADED PASS
  output logic                               pass_ready,
  output logic [rtu_pkg::SLOT_W-1:0]         pass_slot,
  output logic [2:0]                         pass_rays,    // ray count minus one
  output logic                               pass_final,   // last pass of its leaf
  output logic                               pass_first,   // first pass of its leaf
  input  logic                               pass_take,    // swap of the pass this cycle

  // LEAVES FOR THE INTAKE
  output logic                               leaf_push,
  output logic [2:0]                         leaf_rays,
  output logic                               leaf_soon,

  // SHELL-ID TABLE
  input  logic [rtu_pkg::SLOT_W-1:0]         id_slot,
  input  logic [rtu_pkg::LANE_IDX_W-1:0]     id_lane,
  output logic [rtu_pkg::SHELL_ID_W-1:0]     id_value,
  input  logic [rtu_pkg::SLOTS-1:0]          free_slots,   // slots released, held in a stall

  output logic                               ev_shell,
  output logic                               ev_oversize,
  output logic                               ev_bad_shell
);

  localparam int SLOTS = rtu_pkg::SLOTS;

  // Beats still to come in a leaf's first pass at which its rays may be
  // admitted. A ray reaches the broadcast register 5 + F19_DIV_STAGES cycles
  // after it is taken, and the intake acts on this status two cycles after
  // the beat count, so this leaves the pass loaded one cycle early.
  localparam int SOON_BEATS = 4 + rtu_pkg::F19_DIV_STAGES;

  function automatic logic [NUM_LANES-1:0] lowest_lane(input logic [NUM_LANES-1:0] lanes);
    lowest_lane = lanes & (~lanes + 1'b1);
  endfunction

  function automatic logic [4:0] lane_count(input logic [NUM_LANES-1:0] lanes);
    lane_count = '0;
    for (int i = 0; i < NUM_LANES; i++)
      lane_count = lane_count + 5'(lanes[i]);
  endfunction

  function automatic logic nonfinite_vertices(input logic [rtu_pkg::LOAD_W-1:0] vertices);
    nonfinite_vertices = 1'b0;
    for (int w = 0; w < 9; w++)
      nonfinite_vertices = nonfinite_vertices | &vertices[32*w + 23 +: 8];
  endfunction

  // BEATS
  logic ready_reg;
  logic accept;
  logic second_beat;
  logic take_first;
  logic take_second;
  logic header_last;

  assign shell_ready = ready_reg & ~stall;
  assign accept      = shell_valid & shell_ready;
  assign take_first  = accept & ~second_beat;
  assign take_second = accept & second_beat;
  assign header_last = shell_data[314];

  // LEAF AND PASS
  logic                          leaf_open;
  logic                          pass_open;
  logic                          shell_last;
  logic                          first_pass;
  logic                          oversize_seen;
  logic [2:0]                    leaf_ray_count;
  logic [NUM_LANES-1:0]          leaf_mask;
  logic [NUM_LANES-1:0]          lanes_left;
  logic [NUM_LANES-1:0]          lane_now;
  logic [rtu_pkg::SLOT_W-1:0]    slot_now;

  logic                          leaf_start;
  logic                          pass_start;
  logic                          pass_done;
  logic [NUM_LANES-1:0]          mask_now;
  logic [NUM_LANES-1:0]          lanes_open;
  logic [NUM_LANES-1:0]          lane_pick;

  assign mask_now   = lane_mask[NUM_LANES-1:0];
  assign leaf_start = take_first & ~leaf_open;
  assign pass_start = take_first & ~pass_open;
  assign pass_done  = take_second & (shell_last | ~|lanes_left);

  // The mask is latched at a leaf's first shell and reused for its passes
  always_comb begin
    if (pass_open)
      lanes_open = lanes_left;
    else if (leaf_open)
      lanes_open = leaf_mask;
    else
      lanes_open = mask_now;
  end

  assign lane_pick = lowest_lane(lanes_open);

  always_ff @(posedge clk) begin
    if (rst) begin
      second_beat <= 1'b0;
      leaf_open   <= 1'b0;
      pass_open   <= 1'b0;
    end else begin
      if (accept)
        second_beat <= ~second_beat;
      if (leaf_start)
        leaf_open <= 1'b1;
      else if (pass_done && shell_last)
        leaf_open <= 1'b0;
      if (pass_start)
        pass_open <= 1'b1;
      else if (pass_done)
        pass_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_first) begin
      lane_now   <= lane_pick;
      lanes_left <= lanes_open & ~lane_pick;
      shell_last <= header_last;
    end
  end

  always_ff @(posedge clk) begin
    if (leaf_start) begin
      leaf_mask      <= mask_now;
      leaf_ray_count <= shell_data[317:315];
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start)
      first_pass <= leaf_start;
  end

  // SLOTS
  logic [SLOTS-1:0]              busy;
  logic [SLOTS-1:0]              busy_next;
  logic [SLOTS-1:0]              slot_taken;
  logic [SLOTS-1:0]              slot_freed;
  logic [rtu_pkg::SLOT_W-1:0]    slot_pick;

  always_comb begin
    slot_pick = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!busy[s])
        slot_pick = rtu_pkg::SLOT_W'(s);
    end
  end

  assign slot_taken = pass_start ? SLOTS'(1) << slot_pick : '0;
  assign slot_freed = stall ? '0 : free_slots;
  assign busy_next  = (busy | slot_taken) & ~slot_freed;

  always_ff @(posedge clk) begin
    if (rst)
      busy <= '0;
    else
      busy <= busy_next;
  end

  always_ff @(posedge clk) begin
    if (pass_start)
      slot_now <= slot_pick;
  end

  a_slot_free: assert property (@(posedge clk) disable iff (rst) !pass_start || !busy[slot_pick]);

  // READY
  // Beats stop once a pass is complete until its swap, and before a
  // pass's first shell while every slot is held.
  logic pass_ready_next;
  logic pass_open_next;

  assign pass_ready_next = pass_done | (pass_ready & ~pass_take);
  assign pass_open_next  = pass_start | (pass_open & ~pass_done);

  always_ff @(posedge clk) begin
    if (port_rst)
      ready_reg <= 1'b0;
    else if (!stall)
      ready_reg <= ~pass_ready_next & (pass_open_next | ~&busy_next);
  end

  // LOADED PASS
  always_ff @(posedge clk) begin
    if (rst)
      pass_ready <= 1'b0;
    else
      pass_ready <= pass_ready_next;
  end

  always_ff @(posedge clk) begin
    if (pass_done) begin
      pass_slot  <= slot_now;
      pass_rays  <= leaf_ray_count;
      pass_final <= shell_last;
      pass_first <= first_pass;
    end
  end

  // OVERSIZE LEAVES
  logic oversize_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      oversize_seen  <= 1'b0;
      oversize_event <= 1'b0;
    end else if (!stall) begin
      oversize_event <= pass_done & ~shell_last & ~oversize_seen;
      if (leaf_start)
        oversize_seen <= 1'b0;
      else if (pass_done && !shell_last)
        oversize_seen <= 1'b1;
    end
  end

  // LEAF STATUS FOR ADMISSION
  // first_beats counts the beats still to come in the newest leaf's first
  // pass, at most two for each lane left, and is zero once that pass is
  // loaded.
  logic [5:0] first_beats;
  logic [5:0] first_beats_next;

  always_comb begin
    first_beats_next = first_beats;
    if (leaf_start)
      first_beats_next = header_last ? 6'd1 : {lane_count(mask_now), 1'b0} - 6'd1;
    else if (accept && first_beats != 6'd0)
      first_beats_next = (take_first && header_last) ? 6'd1 : first_beats - 6'd1;
  end

  assign ev_oversize = oversize_event & ~stall;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_beats <= '0;
      leaf_push   <= 1'b0;
      leaf_soon   <= 1'b1;
    end else if (!stall) begin
      first_beats <= first_beats_next;
      leaf_push   <= leaf_start;
      leaf_soon   <= first_beats_next <= 6'(SOON_BEATS);
    end
  end

  always_ff @(posedge clk) begin
    if (leaf_start)
      leaf_rays <= shell_data[317:315];
  end

  // LOAD BUS
  logic [rtu_pkg::SLOT_W-1:0]     load_slot;
  logic [rtu_pkg::SHELL_ID_W-1:0] load_id;

  always_ff @(posedge clk) begin
    if (rst)
      load_valid <= 1'b0;
    else if (!stall)
      load_valid <= accept;
  end

  // These registers take the port's beat in every cycle that shell_ready is
  // high, whether or not shell_valid offers one: the lanes and the shell-ID
  // table use them only with load_valid. So shell_valid reaches load_valid
  // alone, not the load bus's data. A second beat comes only with a pass
  // open, so pass_open picks the slot as pass_start did for a taken beat.
  always_ff @(posedge clk) begin
    if (shell_ready) begin
      load_beat <= second_beat;
      load_data <= shell_data[rtu_pkg::LOAD_W-1:0];
      load_sel  <= second_beat ? lane_now : lane_pick;
      load_slot <= pass_open ? slot_now : slot_pick;
      load_id   <= shell_data[rtu_pkg::LOAD_W +: rtu_pkg::SHELL_ID_W];
    end
  end

  a_second_open: assert property (@(posedge clk) disable iff (rst) !second_beat || pass_open);

  // SHELL-ID TABLE
  logic [rtu_pkg::SHELL_ID_W-1:0] shell_id [SLOTS][NUM_LANES];
  logic                           id_write;

  assign id_write = load_valid & ~load_beat & ~stall;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar i = 0; i < NUM_LANES; i++) begin : g_lane
      always_ff @(posedge clk) begin
        if (id_write && load_slot == rtu_pkg::SLOT_W'(s) && load_sel[i])
          shell_id[s][i] <= load_id;
      end
    end
  end

  assign id_value = shell_id[id_slot][id_lane];

  // SHELL EVENTS
  logic beat_used;
  logic first_bad;

  assign beat_used = load_valid & ~stall;

  always_ff @(posedge clk) begin
    if (beat_used && !load_beat)
      first_bad <= nonfinite_vertices(load_data);
  end

  // A shell is counted at the port's beat 1 transfer, a bad shell when that
  // beat leaves the load bus.
  assign ev_shell     = take_second;
  assign ev_bad_shell = beat_used & load_beat & (first_bad | nonfinite_vertices(load_data));

endmodule
