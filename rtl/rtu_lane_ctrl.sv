// Lane sequencer: ray valid pipeline, stage enables, face selects and ray context.
module rtu_lane_ctrl #(
  // Solver stages, as in the face solver
  localparam int ROOT_STAGE = 10,
  localparam int Q_STAGE = ROOT_STAGE + rtu_pkg::F19_SQRT_STAGES,
  localparam int EDGE_STAGE = 12,
  localparam int U_FIRST = Q_STAGE + 1 > EDGE_STAGE + 4 - rtu_pkg::F19_DIV_STAGES
                         ? Q_STAGE + 1 : EDGE_STAGE + 4 - rtu_pkg::F19_DIV_STAGES,
  localparam int U_STAGE = U_FIRST + rtu_pkg::F19_DIV_STAGES,
  localparam int V_FIRST = U_STAGE + 3,
  localparam int V_STAGE = V_FIRST + rtu_pkg::F19_DIV_STAGES,
  localparam int CHECK_STAGE = V_STAGE + 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 stall,
  input  logic                 bcast_valid,
  input  logic                 bcast_swap,
  input  logic                 ray_ok,         // ray input register
  input  logic [18:0]          tmin,
  input  logic [18:0]          tmax,
  input  logic                 shell_valid,
  input  logic                 shell_bad,
  output logic                 advance,
  output logic                 ray_load,
  output logic                 swap,
  output logic [rtu_pkg::ACTIVE_PARTS-1:0] transforming, // a pair in transform stage 1, a copy a part
  output logic [3:1]           transform_enable,
  output logic [2:0]           vertex_write,
  output logic [2:0]           history_load,      // one bit a vertex pair
  output logic [2:0]           edge_load,
  output logic [4:0]           front_select,      // one-hot face in solver stage 1
  output logic [4:0]           cross_select,      // stage 4
  output logic [4:0]           edge_first_select, // stage before the edge stage
  output logic [4:0]           edge_select,       // edge stage
  output logic [CHECK_STAGE:1] face_enable,
  output logic                 root_enable,
  output logic                 u_divide_enable,
  output logic                 v_divide_enable,
  output logic                 check_good,
  output logic [18:0]          check_tmin,
  output logic [18:0]          check_tmax,
  output logic                 merge_enable,
  output logic                 merge_first,
  output logic                 result_valid,
  output logic [18:0]          result_tmin,
  output logic [18:0]          result_tmax
);

  // Cycles after bcast_valid, without stall, at which each step starts.
  // Face f is in solver stage s at FACE_START + s - 1 + f.
  localparam int VERTEX_WRITE = 4;     // transformed pair 0 written
  localparam int HISTORY_LOAD = VERTEX_WRITE + 5;
  localparam int EDGE_LOAD = HISTORY_LOAD + 5;
  localparam int FACE_START = 6;
  localparam int CHECK = FACE_START + CHECK_STAGE - 1;
  localparam int MERGE_START = CHECK + 1;
  localparam int RESULT = MERGE_START + 5;

  // RAY VALID PIPELINE
  logic [RESULT:1] ray_stage;

  assign advance = ~stall;

  // The reset is folded into the load enable, so that the stall reaches a
  // clock gate and not the data input of every bit.
  always_ff @(posedge clk) begin
    if (rst | advance) begin
      ray_stage <= rst ? '0 : {ray_stage[RESULT - 1:1], bcast_valid};
    end
  end

  // INPUT AND SWAP
  assign ray_load = advance & bcast_valid;
  assign swap = advance & bcast_valid & bcast_swap;

  // TRANSFORM
  // The active shell buffer's data selects and clock-gate enables follow
  // "a pair in transform stage 1". Each part of the buffer reads its own
  // register copy, so that no single net reaches all 576 selects. A copy is
  // loaded with the value that |ray_stage[3:1] takes at the same edge, and
  // keep stops synthesis from merging the copies into one register.
  logic in_transform;

  assign in_transform = |ray_stage[3:1];

  for (genvar k = 0; k < rtu_pkg::ACTIVE_PARTS; k++) begin : g_transforming
    (* keep *) logic copy;

    (* keep *) always_ff @(posedge clk) begin
      if (rst | advance) begin
        copy <= ~rst & (bcast_valid | (|ray_stage[2:1]));
      end
    end

    assign transforming[k] = copy;
  end

  a_transforming: assert property (@(posedge clk) disable iff (rst)
    transforming == {rtu_pkg::ACTIVE_PARTS{in_transform}});

  assign transform_enable[1] = advance & in_transform;
  assign transform_enable[2] = advance & (|ray_stage[4:2]);
  assign transform_enable[3] = advance & (|ray_stage[5:3]);

  for (genvar p = 0; p < 3; p++) begin : g_vertex_write
    assign vertex_write[p] = advance & ray_stage[VERTEX_WRITE + p];
  end

  // Each copy of a pair is taken in the cycle in which the next ray may
  // replace that pair in the copy before it.
  for (genvar p = 0; p < 3; p++) begin : g_vertex_copy
    assign history_load[p] = advance & ray_stage[HISTORY_LOAD + p];
    assign edge_load[p] = advance & ray_stage[EDGE_LOAD + p];
  end

  // FACE SOLVER
  // Rays are at least five cycles apart, so at most one of the five bits
  // behind each stage is set. The selects come straight from the valid
  // pipeline to keep decode logic off the operand paths.
  assign front_select = ray_stage[FACE_START + 4:FACE_START];
  assign cross_select = ray_stage[FACE_START + 7:FACE_START + 3];
  assign edge_first_select = ray_stage[FACE_START + EDGE_STAGE + 2:FACE_START + EDGE_STAGE - 2];
  assign edge_select = ray_stage[FACE_START + EDGE_STAGE + 3:FACE_START + EDGE_STAGE - 1];

  for (genvar s = 1; s <= CHECK_STAGE; s++) begin : g_face_enable
    assign face_enable[s] = advance & (|ray_stage[FACE_START + s + 3:FACE_START + s - 1]);
  end

  // A pipelined unit moves while any face is in one of its stages.
  assign root_enable = |face_enable[Q_STAGE - 1:ROOT_STAGE];
  assign u_divide_enable = |face_enable[U_STAGE - 1:U_FIRST];
  assign v_divide_enable = |face_enable[V_STAGE - 1:V_FIRST];

  // RAY CONTEXT
  // The t range and the good flag follow the ray in copies that are each
  // loaded five cycles after the one before, the shortest ray spacing. The
  // first load is placed so that one copy holds the ray through the range
  // checks of its five faces and the next one at the result. It reads the
  // shell flags before the next ray's swap.
  localparam int CONTEXT_FIRST = (CHECK - 2) % 5 + 1;
  localparam int CONTEXT_CHECK = (CHECK - CONTEXT_FIRST - 1) / 5 + 1;

  logic [18:0] context_tmin [1:CONTEXT_CHECK + 1];
  logic [18:0] context_tmax [1:CONTEXT_CHECK + 1];
  logic        context_good [1:CONTEXT_CHECK];

  always_ff @(posedge clk) begin
    if (advance & ray_stage[CONTEXT_FIRST]) begin
      context_tmin[1] <= tmin;
      context_tmax[1] <= tmax;
      context_good[1] <= ray_ok & shell_valid & ~shell_bad;
    end
  end

  for (genvar k = 2; k <= CONTEXT_CHECK + 1; k++) begin : g_context
    always_ff @(posedge clk) begin
      if (advance & ray_stage[CONTEXT_FIRST + 5 * (k - 1)]) begin
        context_tmin[k] <= context_tmin[k - 1];
        context_tmax[k] <= context_tmax[k - 1];
      end
    end
  end

  for (genvar k = 2; k <= CONTEXT_CHECK; k++) begin : g_context_good
    always_ff @(posedge clk) begin
      if (advance & ray_stage[CONTEXT_FIRST + 5 * (k - 1)]) begin
        context_good[k] <= context_good[k - 1];
      end
    end
  end

  assign check_good = context_good[CONTEXT_CHECK];
  assign check_tmin = context_tmin[CONTEXT_CHECK];
  assign check_tmax = context_tmax[CONTEXT_CHECK];
  assign result_tmin = context_tmin[CONTEXT_CHECK + 1];
  assign result_tmax = context_tmax[CONTEXT_CHECK + 1];

  // MERGE
  assign merge_enable = advance & (|ray_stage[MERGE_START + 4:MERGE_START]);
  assign merge_first = ray_stage[MERGE_START];
  assign result_valid = ray_stage[RESULT];

endmodule
