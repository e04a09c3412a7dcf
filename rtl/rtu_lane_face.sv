// Face solver of the lane: one face of the sheared shell a cycle, both roots.
module rtu_lane_face #(
  // Solver stages, numbered from 1. The square root and the dividers take
  // the stage counts of their units.
  localparam int ROOT_STAGE = 10,                  // first square root stage
  localparam int Q_STAGE = ROOT_STAGE + rtu_pkg::F19_SQRT_STAGES,
  localparam int EDGE_STAGE = 12,                  // first edge term stage
  localparam int U_FIRST = Q_STAGE + 1 > EDGE_STAGE + 4 - rtu_pkg::F19_DIV_STAGES
                         ? Q_STAGE + 1 : EDGE_STAGE + 4 - rtu_pkg::F19_DIV_STAGES,
  localparam int U_STAGE = U_FIRST + rtu_pkg::F19_DIV_STAGES,
  localparam int V_FIRST = U_STAGE + 3,
  localparam int V_STAGE = V_FIRST + rtu_pkg::F19_DIV_STAGES,
  localparam int CHECK_STAGE = V_STAGE + 2
) (
  input  logic         clk,
  input  logic [CHECK_STAGE:1] stage_enable,
  input  logic         root_enable,      // square root pipeline
  input  logic         u_divide_enable,
  input  logic         v_divide_enable,
  input  logic [2:0]   history_load,     // one bit a vertex pair
  input  logic [2:0]   edge_load,
  input  logic [4:0]   front_select,     // one-hot face in stage 1
  input  logic [4:0]   cross_select,     // stage 4
  input  logic [4:0]   edge_first_select,  // stage before the edge stage
  input  logic [4:0]   edge_select,        // edge stage
  input  logic [341:0] vertices,         // slots 0 to 5 in pair order, each {z, y, x}
  input  logic         ray_good,
  input  logic [18:0]  tmin,
  input  logic [18:0]  tmax,
  output logic [18:0]  root_low,
  output logic [18:0]  root_high,
  output logic         root_any,
  output logic         root_odd
);

  localparam logic [18:0] ONE = 19'h1FC00;

  // COMPARISON ON REAL VALUES
  function automatic logic [18:0] order_key(input logic [18:0] value);
    if (value[17:10] == 8'd0) begin
      order_key = 19'h40000;
    end else if (value[18]) begin
      order_key = {1'b0, ~value[17:0]};
    end else begin
      order_key = {1'b1, value[17:0]};
    end
  endfunction

  function automatic logic finite(input logic [7:0] exponent);
    finite = exponent != 8'hFF;
  endfunction

  function automatic logic less_equal(input logic [18:0] left, input logic [18:0] right);
    less_equal = finite(left[17:10]) & finite(right[17:10]) & (order_key(left) <= order_key(right));
  endfunction

  function automatic logic unit_range(input logic [18:0] value);
    unit_range = finite(value[17:10])
               & ((value[17:10] == 8'd0) | (~value[18] & (value[17:0] <= ONE[17:0])));
  endfunction

  // Halving works on the exponent alone. Zero and non-finite operands pass
  // unchanged, and an exponent that reaches 0 reads as zero in the subtractor
  // that follows, which is the flush.
  function automatic logic [18:0] half(input logic [18:0] value);
    if (value[17:10] == 8'h00 || value[17:10] == 8'hFF) begin
      half = value;
    end else begin
      half = {value[18], value[17:10] - 8'd1, value[9:0]};
    end
  endfunction

  // ONE-HOT SELECTION BY FACE
  function automatic logic [18:0] choose_value(input logic [4:0] select, input logic [18:0] face0,
                                               input logic [18:0] face1, input logic [18:0] face2,
                                               input logic [18:0] face3, input logic [18:0] face4);
    choose_value = ({19{select[0]}} & face0) | ({19{select[1]}} & face1) | ({19{select[2]}} & face2)
                 | ({19{select[3]}} & face3) | ({19{select[4]}} & face4);
  endfunction

  function automatic logic [37:0] choose_point(input logic [4:0] select, input logic [37:0] face0,
                                               input logic [37:0] face1, input logic [37:0] face2,
                                               input logic [37:0] face3, input logic [37:0] face4);
    choose_point = ({38{select[0]}} & face0) | ({38{select[1]}} & face1) | ({38{select[2]}} & face2)
                 | ({38{select[3]}} & face3) | ({38{select[4]}} & face4);
  endfunction

  function automatic logic [56:0] choose_vertex(input logic [4:0] select, input logic [56:0] face0,
                                                input logic [56:0] face1, input logic [56:0] face2,
                                                input logic [56:0] face3, input logic [56:0] face4);
    choose_vertex = ({57{select[0]}} & face0) | ({57{select[1]}} & face1) | ({57{select[2]}} & face2)
                  | ({57{select[3]}} & face3) | ({57{select[4]}} & face4);
  endfunction

  // VERTEX SLOTS
  // The transform writes the pairs (v1, w1), (v0, v2) and (w0, w2) into
  // slots 0 and 1, 2 and 3, 4 and 5.
  localparam int V0 = 2;
  localparam int V1 = 0;
  localparam int V2 = 3;
  localparam int W0 = 4;
  localparam int W1 = 1;
  localparam int W2 = 5;

  // VERTEX HISTORY
  // The stage 1 selection reads the newest vertices, which the next ray starts
  // to overwrite after its own transform. Two older copies, each loaded pair
  // by pair just before the next ray replaces that pair, keep each ray's
  // vertices long enough for the edge terms.
  logic [341:0] history;
  logic [341:0] edge_vertices;

  for (genvar p = 0; p < 3; p++) begin : g_history
    always_ff @(posedge clk) begin
      if (history_load[p]) begin
        history[114 * p +: 114] <= vertices[114 * p +: 114];
      end
    end

    always_ff @(posedge clk) begin
      if (edge_load[p]) begin
        edge_vertices[114 * p +: 114] <= history[114 * p +: 114];
      end
    end
  end

  logic [56:0] newest [6];
  logic [56:0] oldest [6];

  for (genvar k = 0; k < 6; k++) begin : g_vertex
    assign newest[k] = vertices[57 * k +: 57];
    assign oldest[k] = edge_vertices[57 * k +: 57];
  end

  // STAGE 1: OPERAND SELECT
  // A ray's five faces need 13 distinct cross products c(P, Q) = Px*Qy - Py*Qx,
  // so three cross units serve them. The caps have Fa = F0 and Fb = F2, F0 of
  // faces 3 and 4 is F2 of the face before, and c(v0, w0), made beside face 1,
  // is F0 of face 2 and F2 of face 4.
  //
  //   face   unit 0      unit 1      unit 2
  //   0      c(v0, v2)   c(v1, v2)   -
  //   1      c(w0, w2)   c(w1, w2)   c(v0, w0)
  //   2      c(v1, w0)   c(v1, w1)   c(v0, w1)
  //   3      c(v2, w1)   c(v2, w2)   c(v1, w2)
  //   4      c(v0, w2)   -           c(v2, w0)
  logic [37:0] recent [6];         // x and y of the newest vertices
  logic [37:0] left_next [3];
  logic [37:0] right_next [3];
  logic [37:0] left [3];           // x in 18:0, y in 37:19
  logic [37:0] right [3];

  for (genvar k = 0; k < 6; k++) begin : g_recent
    assign recent[k] = newest[k][37:0];
  end

  assign left_next[0] = choose_point(front_select, recent[V0], recent[W0], recent[V1], recent[V2], recent[V0]);
  assign right_next[0] = choose_point(front_select, recent[V2], recent[W2], recent[W0], recent[W1], recent[W2]);
  assign left_next[1] = choose_point(front_select, recent[V1], recent[W1], recent[V1], recent[V2], 38'd0);
  assign right_next[1] = choose_point(front_select, recent[V2], recent[W2], recent[W1], recent[W2], 38'd0);
  assign left_next[2] = choose_point(front_select, 38'd0, recent[V0], recent[V0], recent[V1], recent[V2]);
  assign right_next[2] = choose_point(front_select, 38'd0, recent[W0], recent[W1], recent[W2], recent[W0]);

  for (genvar k = 0; k < 3; k++) begin : g_operand
    always_ff @(posedge clk) begin
      if (stage_enable[1]) begin
        left[k] <= left_next[k];
        right[k] <= right_next[k];
      end
    end
  end

  // STAGE 2: CORNER PRODUCTS
  logic [18:0] xy_product [3];
  logic [18:0] yx_product [3];
  logic [18:0] xy_term [3];
  logic [18:0] yx_term [3];

  for (genvar k = 0; k < 3; k++) begin : g_cross
    rtu_f19_mul u_xy (
      .a(left[k][18:0]),
      .b(right[k][37:19]),
      .y(xy_product[k])
    );

    rtu_f19_mul u_yx (
      .a(left[k][37:19]),
      .b(right[k][18:0]),
      .y(yx_product[k])
    );

    always_ff @(posedge clk) begin
      if (stage_enable[2]) begin
        xy_term[k] <= xy_product[k];
        yx_term[k] <= yx_product[k];
      end
    end
  end

  // STAGE 3: CROSS PRODUCTS
  logic [18:0] cross_difference [3];
  logic [18:0] crossed [3];

  for (genvar k = 0; k < 3; k++) begin : g_cross_difference
    rtu_f19_add u_cross (
      .a(xy_term[k]),
      .b(yx_term[k]),
      .subtract(1'b1),
      .y(cross_difference[k])
    );

    always_ff @(posedge clk) begin
      if (stage_enable[3]) begin
        crossed[k] <= cross_difference[k];
      end
    end
  end

  // STAGE 4: F0, F2, Fa AND Fb
  // The unit results change roles from face to face, so they are picked here
  // between registers, away from the adders on either side.
  logic [18:0] cross_v0w0;
  logic [18:0] cross_next [4];
  logic [18:0] cross_value [4];    // F0, F2, Fa, Fb

  assign cross_next[0] = choose_value(cross_select, crossed[0], crossed[0], cross_v0w0,
                                      cross_value[1], cross_value[1]);
  assign cross_next[1] = choose_value(cross_select, crossed[1], crossed[1], crossed[1],
                                      crossed[1], cross_v0w0);
  assign cross_next[2] = choose_value(cross_select, crossed[0], crossed[0], crossed[2],
                                      crossed[2], crossed[2]);
  assign cross_next[3] = choose_value(cross_select, crossed[1], crossed[1], crossed[0],
                                      crossed[0], crossed[0]);

  always_ff @(posedge clk) begin
    if (stage_enable[4] & cross_select[1]) begin
      cross_v0w0 <= crossed[2];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_cross_value
    always_ff @(posedge clk) begin
      if (stage_enable[4]) begin
        cross_value[k] <= cross_next[k];
      end
    end
  end

  // STAGE 5: m AND F0 + F2
  logic [18:0] m_sum;
  logic [18:0] f_sum;
  logic [18:0] m;
  logic [18:0] f0_f2;
  logic [18:0] f0 [5:U_FIRST - 1];
  logic [18:0] a [6:U_FIRST - 1];
  logic [18:0] h [7:Q_STAGE - 1];

  rtu_f19_add u_m (
    .a(cross_value[2]),
    .b(cross_value[3]),
    .subtract(1'b0),
    .y(m_sum)
  );

  rtu_f19_add u_f_sum (
    .a(cross_value[0]),
    .b(cross_value[1]),
    .subtract(1'b0),
    .y(f_sum)
  );

  always_ff @(posedge clk) begin
    if (stage_enable[5]) begin
      m <= m_sum;
      f0_f2 <= f_sum;
      f0[5] <= cross_value[0];
    end
  end

  // STAGE 6: a AND HALF OF m
  // The halving is registered on its own, because its exponent decrement in
  // front of the h subtraction would not fit in one cycle with it.
  logic [18:0] a_difference;
  logic [18:0] m_half;

  rtu_f19_add u_a (
    .a(f0_f2),
    .b(m),
    .subtract(1'b1),
    .y(a_difference)
  );

  always_ff @(posedge clk) begin
    if (stage_enable[6]) begin
      a[6] <= a_difference;
      m_half <= half(m);
    end
  end

  // STAGE 7: h
  logic [18:0] h_difference;

  rtu_f19_add u_h (
    .a(f0[6]),
    .b(m_half),
    .subtract(1'b1),
    .y(h_difference)
  );

  always_ff @(posedge clk) begin
    if (stage_enable[7]) begin
      h[7] <= h_difference;
    end
  end

  // STAGE 8: h*h AND a*F0
  logic [18:0] hh_product;
  logic [18:0] af_product;
  logic [18:0] hh;
  logic [18:0] af;

  rtu_f19_mul u_hh (
    .a(h[7]),
    .b(h[7]),
    .y(hh_product)
  );

  rtu_f19_mul u_af (
    .a(a[7]),
    .b(f0[7]),
    .y(af_product)
  );

  always_ff @(posedge clk) begin
    if (stage_enable[8]) begin
      hh <= hh_product;
      af <= af_product;
    end
  end

  // STAGE 9: DISCRIMINANT
  logic [18:0] discriminant_difference;
  logic [18:0] discriminant;

  rtu_f19_add u_discriminant (
    .a(hh),
    .b(af),
    .subtract(1'b1),
    .y(discriminant_difference)
  );

  always_ff @(posedge clk) begin
    if (stage_enable[9]) begin
      discriminant <= discriminant_difference;
    end
  end

  // SQUARE ROOT
  // A negative or non-finite discriminant gives a non-finite root, which makes
  // q and both u non-finite, so the face drops its roots without a flag.
  logic [18:0] root;

  rtu_f19_sqrt u_sqrt (
    .clk(clk),
    .enable(root_enable),
    .a(discriminant),
    .y(root)
  );

  // Carried coefficients
  for (genvar s = 6; s < U_FIRST; s++) begin : g_carry_f0
    always_ff @(posedge clk) begin
      if (stage_enable[s]) begin
        f0[s] <= f0[s - 1];
      end
    end
  end

  for (genvar s = 7; s < U_FIRST; s++) begin : g_carry_a
    always_ff @(posedge clk) begin
      if (stage_enable[s]) begin
        a[s] <= a[s - 1];
      end
    end
  end

  for (genvar s = 8; s < Q_STAGE; s++) begin : g_carry_h
    always_ff @(posedge clk) begin
      if (stage_enable[s]) begin
        h[s] <= h[s - 1];
      end
    end
  end

  // q
  logic [18:0] q_sum;
  logic [18:0] q [Q_STAGE:U_FIRST - 1];

  rtu_f19_add u_q (
    .a(h[Q_STAGE - 1]),
    .b(root),
    .subtract(h[Q_STAGE - 1][18]),
    .y(q_sum)
  );

  always_ff @(posedge clk) begin
    if (stage_enable[Q_STAGE]) begin
      q[Q_STAGE] <= q_sum;
    end
  end

  for (genvar s = Q_STAGE + 1; s < U_FIRST; s++) begin : g_carry_q
    always_ff @(posedge clk) begin
      if (stage_enable[s]) begin
        q[s] <= q[s - 1];
      end
    end
  end

  // u1 = q / a AND u2 = F0 / q
  logic [18:0] u [2];

  rtu_f19_div u_u1 (
    .clk(clk),
    .enable(u_divide_enable),
    .a(q[U_FIRST - 1]),
    .b(a[U_FIRST - 1]),
    .y(u[0])
  );

  rtu_f19_div u_u2 (
    .clk(clk),
    .enable(u_divide_enable),
    .a(f0[U_FIRST - 1]),
    .b(q[U_FIRST - 1]),
    .y(u[1])
  );

  // EDGE TERMS
  // The operands of the first edge subtractions are selected a stage ahead
  // from the edge copy, to keep the selector out of the subtraction stage.
  // P10 is taken whole there, since face 4 reads v0 in the last cycle of
  // its pair in the edge copy.
  logic [56:0] p00_next;
  logic [56:0] p01_next;
  logic [56:0] p10_next;
  logic [18:0] z11_next;
  logic [56:0] p00;
  logic [56:0] p01;
  logic [56:0] p10;
  logic [18:0] z11;

  assign p00_next = choose_vertex(edge_first_select, oldest[V0], oldest[W0], oldest[V0],
                                  oldest[V1], oldest[V2]);
  assign p01_next = choose_vertex(edge_first_select, oldest[V2], oldest[W2], oldest[W0],
                                  oldest[W1], oldest[W2]);
  assign p10_next = choose_vertex(edge_first_select, oldest[V1], oldest[W1], oldest[V1],
                                  oldest[V2], oldest[V0]);
  assign z11_next = choose_value(edge_first_select, oldest[V2][56:38], oldest[W2][56:38],
                                 oldest[W1][56:38], oldest[W2][56:38], oldest[W0][56:38]);

  always_ff @(posedge clk) begin
    if (stage_enable[EDGE_STAGE - 1]) begin
      p00 <= p00_next;
      p01 <= p01_next;
      p10 <= p10_next;
      z11 <= z11_next;
    end
  end

  // P11 in x and y goes along unchanged, so it is read in the edge stage
  // itself.
  logic [37:0] p11_point;

  assign p11_point = choose_point(edge_select, oldest[V2][37:0], oldest[W2][37:0], oldest[W1][37:0],
                                  oldest[W2][37:0], oldest[W0][37:0]);

  // Differences from P00 to P01, z differences
  logic [18:0] dx01_difference;
  logic [18:0] dy01_difference;
  logic [18:0] ez_difference;
  logic [18:0] dz0_difference;
  logic [18:0] dz1_difference;
  logic [18:0] dx01;
  logic [18:0] dy01;
  logic [18:0] dz1;
  logic [18:0] x00;
  logic [18:0] y00;
  logic [18:0] x10;
  logic [18:0] y10;
  logic [18:0] x11;
  logic [18:0] y11;
  logic [18:0] z00 [EDGE_STAGE:U_STAGE];
  logic [18:0] ez [EDGE_STAGE:U_STAGE - 1];
  logic [18:0] dz0 [EDGE_STAGE:U_STAGE];

  rtu_f19_add u_dx01 (
    .a(p01[18:0]),
    .b(p00[18:0]),
    .subtract(1'b1),
    .y(dx01_difference)
  );

  rtu_f19_add u_dy01 (
    .a(p01[37:19]),
    .b(p00[37:19]),
    .subtract(1'b1),
    .y(dy01_difference)
  );

  rtu_f19_add u_ez (
    .a(p10[56:38]),
    .b(p00[56:38]),
    .subtract(1'b1),
    .y(ez_difference)
  );

  rtu_f19_add u_dz0 (
    .a(p01[56:38]),
    .b(p00[56:38]),
    .subtract(1'b1),
    .y(dz0_difference)
  );

  rtu_f19_add u_dz1 (
    .a(z11),
    .b(p10[56:38]),
    .subtract(1'b1),
    .y(dz1_difference)
  );

  always_ff @(posedge clk) begin
    if (stage_enable[EDGE_STAGE]) begin
      dx01 <= dx01_difference;
      dy01 <= dy01_difference;
      ez[EDGE_STAGE] <= ez_difference;
      dz0[EDGE_STAGE] <= dz0_difference;
      dz1 <= dz1_difference;
      x00 <= p00[18:0];
      y00 <= p00[37:19];
      x10 <= p10[18:0];
      y10 <= p10[37:19];
      x11 <= p11_point[18:0];
      y11 <= p11_point[37:19];
      z00[EDGE_STAGE] <= p00[56:38];
    end
  end

  // e, d1 and ddz along x and y
  logic [18:0] ex_difference;
  logic [18:0] ey_difference;
  logic [18:0] d1x_difference;
  logic [18:0] d1y_difference;
  logic [18:0] ddz_difference;
  logic [18:0] d1x;
  logic [18:0] d1y;
  logic [18:0] p00x [EDGE_STAGE + 1:U_STAGE];
  logic [18:0] p00y [EDGE_STAGE + 1:U_STAGE];
  logic [18:0] d0x [EDGE_STAGE + 1:U_STAGE];
  logic [18:0] d0y [EDGE_STAGE + 1:U_STAGE];
  logic [18:0] ex [EDGE_STAGE + 1:U_STAGE - 1];
  logic [18:0] ey [EDGE_STAGE + 1:U_STAGE - 1];
  logic [18:0] ddz [EDGE_STAGE + 1:U_STAGE - 1];

  rtu_f19_add u_ex (
    .a(x10),
    .b(x00),
    .subtract(1'b1),
    .y(ex_difference)
  );

  rtu_f19_add u_ey (
    .a(y10),
    .b(y00),
    .subtract(1'b1),
    .y(ey_difference)
  );

  rtu_f19_add u_d1x (
    .a(x11),
    .b(x10),
    .subtract(1'b1),
    .y(d1x_difference)
  );

  rtu_f19_add u_d1y (
    .a(y11),
    .b(y10),
    .subtract(1'b1),
    .y(d1y_difference)
  );

  rtu_f19_add u_ddz (
    .a(dz1),
    .b(dz0[EDGE_STAGE]),
    .subtract(1'b1),
    .y(ddz_difference)
  );

  always_ff @(posedge clk) begin
    if (stage_enable[EDGE_STAGE + 1]) begin
      p00x[EDGE_STAGE + 1] <= x00;
      p00y[EDGE_STAGE + 1] <= y00;
      d0x[EDGE_STAGE + 1] <= dx01;
      d0y[EDGE_STAGE + 1] <= dy01;
      ex[EDGE_STAGE + 1] <= ex_difference;
      ey[EDGE_STAGE + 1] <= ey_difference;
      d1x <= d1x_difference;
      d1y <= d1y_difference;
      ddz[EDGE_STAGE + 1] <= ddz_difference;
    end
  end

  // dd along x and y
  logic [18:0] ddx_difference;
  logic [18:0] ddy_difference;
  logic [18:0] ddx [EDGE_STAGE + 2:U_STAGE - 1];
  logic [18:0] ddy [EDGE_STAGE + 2:U_STAGE - 1];

  rtu_f19_add u_ddx (
    .a(d1x),
    .b(d0x[EDGE_STAGE + 1]),
    .subtract(1'b1),
    .y(ddx_difference)
  );

  rtu_f19_add u_ddy (
    .a(d1y),
    .b(d0y[EDGE_STAGE + 1]),
    .subtract(1'b1),
    .y(ddy_difference)
  );

  always_ff @(posedge clk) begin
    if (stage_enable[EDGE_STAGE + 2]) begin
      ddx[EDGE_STAGE + 2] <= ddx_difference;
      ddy[EDGE_STAGE + 2] <= ddy_difference;
    end
  end

  // Carried edge terms
  for (genvar s = EDGE_STAGE + 1; s <= U_STAGE; s++) begin : g_carry_z00
    always_ff @(posedge clk) begin
      if (stage_enable[s]) begin
        z00[s] <= z00[s - 1];
        dz0[s] <= dz0[s - 1];
      end
    end
  end

  for (genvar s = EDGE_STAGE + 1; s < U_STAGE; s++) begin : g_carry_ez
    always_ff @(posedge clk) begin
      if (stage_enable[s]) begin
        ez[s] <= ez[s - 1];
      end
    end
  end

  for (genvar s = EDGE_STAGE + 2; s <= U_STAGE; s++) begin : g_carry_p00
    always_ff @(posedge clk) begin
      if (stage_enable[s]) begin
        p00x[s] <= p00x[s - 1];
        p00y[s] <= p00y[s - 1];
        d0x[s] <= d0x[s - 1];
        d0y[s] <= d0y[s - 1];
      end
    end
  end

  for (genvar s = EDGE_STAGE + 2; s < U_STAGE; s++) begin : g_carry_e
    always_ff @(posedge clk) begin
      if (stage_enable[s]) begin
        ex[s] <= ex[s - 1];
        ey[s] <= ey[s - 1];
        ddz[s] <= ddz[s - 1];
      end
    end
  end

  for (genvar s = EDGE_STAGE + 3; s < U_STAGE; s++) begin : g_carry_dd
    always_ff @(posedge clk) begin
      if (stage_enable[s]) begin
        ddx[s] <= ddx[s - 1];
        ddy[s] <= ddy[s - 1];
      end
    end
  end

  // ONE PATH PER ROOT
  logic [18:0] low_candidate;
  logic [18:0] high_candidate;
  logic [1:0]  root_valid;
  logic [18:0] t [2];

  for (genvar r = 0; r < 2; r++) begin : g_root
    // Products with u
    logic [18:0] uex_product;
    logic [18:0] uey_product;
    logic [18:0] uddx_product;
    logic [18:0] uddy_product;
    logic [18:0] uez_product;
    logic [18:0] uddz_product;
    logic [18:0] uex;
    logic [18:0] uey;
    logic [18:0] uddx;
    logic [18:0] uddy;
    logic [18:0] uez;
    logic [18:0] uddz;
    logic        u_ok [U_STAGE:V_STAGE - 1];

    rtu_f19_mul u_uex (
      .a(u[r]),
      .b(ex[U_STAGE - 1]),
      .y(uex_product)
    );

    rtu_f19_mul u_uey (
      .a(u[r]),
      .b(ey[U_STAGE - 1]),
      .y(uey_product)
    );

    rtu_f19_mul u_uddx (
      .a(u[r]),
      .b(ddx[U_STAGE - 1]),
      .y(uddx_product)
    );

    rtu_f19_mul u_uddy (
      .a(u[r]),
      .b(ddy[U_STAGE - 1]),
      .y(uddy_product)
    );

    rtu_f19_mul u_uez (
      .a(u[r]),
      .b(ez[U_STAGE - 1]),
      .y(uez_product)
    );

    rtu_f19_mul u_uddz (
      .a(u[r]),
      .b(ddz[U_STAGE - 1]),
      .y(uddz_product)
    );

    always_ff @(posedge clk) begin
      if (stage_enable[U_STAGE]) begin
        uex <= uex_product;
        uey <= uey_product;
        uddx <= uddx_product;
        uddy <= uddy_product;
        uez <= uez_product;
        uddz <= uddz_product;
        u_ok[U_STAGE] <= unit_range(u[r]);
      end
    end

    // Point on the segment and its direction, along x and y
    logic [18:0] x0x_sum;
    logic [18:0] x0y_sum;
    logic [18:0] dxx_sum;
    logic [18:0] dxy_sum;
    logic [18:0] z0_sum;
    logic [18:0] dz_sum;
    logic [18:0] x0x;
    logic [18:0] x0y;
    logic [18:0] dxx;
    logic [18:0] dxy;
    logic [18:0] z0 [U_STAGE + 1:V_STAGE];
    logic [18:0] dz [U_STAGE + 1:V_STAGE - 1];

    rtu_f19_add u_x0x (
      .a(p00x[U_STAGE]),
      .b(uex),
      .subtract(1'b0),
      .y(x0x_sum)
    );

    rtu_f19_add u_x0y (
      .a(p00y[U_STAGE]),
      .b(uey),
      .subtract(1'b0),
      .y(x0y_sum)
    );

    rtu_f19_add u_dxx (
      .a(d0x[U_STAGE]),
      .b(uddx),
      .subtract(1'b0),
      .y(dxx_sum)
    );

    rtu_f19_add u_dxy (
      .a(d0y[U_STAGE]),
      .b(uddy),
      .subtract(1'b0),
      .y(dxy_sum)
    );

    rtu_f19_add u_z0 (
      .a(z00[U_STAGE]),
      .b(uez),
      .subtract(1'b0),
      .y(z0_sum)
    );

    rtu_f19_add u_dz (
      .a(dz0[U_STAGE]),
      .b(uddz),
      .subtract(1'b0),
      .y(dz_sum)
    );

    always_ff @(posedge clk) begin
      if (stage_enable[U_STAGE + 1]) begin
        x0x <= x0x_sum;
        x0y <= x0y_sum;
        dxx <= dxx_sum;
        dxy <= dxy_sum;
        z0[U_STAGE + 1] <= z0_sum;
        dz[U_STAGE + 1] <= dz_sum;
      end
    end

    // Axis of this root: x unless the segment is longer along y at u
    logic        axis_x;
    logic [18:0] x0;
    logic [18:0] dx;

    assign axis_x = less_equal({1'b0, dxy[17:0]}, {1'b0, dxx[17:0]});

    always_ff @(posedge clk) begin
      if (stage_enable[U_STAGE + 2]) begin
        x0 <= axis_x ? x0x : x0y;
        dx <= axis_x ? dxx : dxy;
      end
    end

    // v = -x0 / dx
    logic [18:0] v;

    rtu_f19_div u_v (
      .clk(clk),
      .enable(v_divide_enable),
      .a({~x0[18], x0[17:0]}),
      .b(dx),
      .y(v)
    );

    for (genvar s = U_STAGE + 1; s < V_STAGE; s++) begin : g_carry_u_ok
      always_ff @(posedge clk) begin
        if (stage_enable[s]) begin
          u_ok[s] <= u_ok[s - 1];
        end
      end
    end

    for (genvar s = U_STAGE + 2; s <= V_STAGE; s++) begin : g_carry_z0
      always_ff @(posedge clk) begin
        if (stage_enable[s]) begin
          z0[s] <= z0[s - 1];
        end
      end
    end

    for (genvar s = U_STAGE + 2; s < V_STAGE; s++) begin : g_carry_dz
      always_ff @(posedge clk) begin
        if (stage_enable[s]) begin
          dz[s] <= dz[s - 1];
        end
      end
    end

    // v*dz
    logic [18:0] vdz_product;
    logic [18:0] vdz;
    logic        uv_ok [V_STAGE:V_STAGE + 1];

    rtu_f19_mul u_vdz (
      .a(v),
      .b(dz[V_STAGE - 1]),
      .y(vdz_product)
    );

    always_ff @(posedge clk) begin
      if (stage_enable[V_STAGE]) begin
        vdz <= vdz_product;
        uv_ok[V_STAGE] <= u_ok[V_STAGE - 1] & unit_range(v);
      end
    end

    // Distance t
    logic [18:0] t_sum;

    rtu_f19_add u_t (
      .a(z0[V_STAGE]),
      .b(vdz),
      .subtract(1'b0),
      .y(t_sum)
    );

    always_ff @(posedge clk) begin
      if (stage_enable[V_STAGE + 1]) begin
        t[r] <= t_sum;
        uv_ok[V_STAGE + 1] <= uv_ok[V_STAGE];
      end
    end

    // Range check
    assign root_valid[r] = ray_good & uv_ok[V_STAGE + 1]
                         & less_equal(tmin, t[r]) & less_equal(t[r], tmax);
  end

  // ROOT ORDER
  logic first_lower;

  assign first_lower = order_key(t[0]) <= order_key(t[1]);
  assign low_candidate = root_valid[0] & (~root_valid[1] | first_lower) ? t[0] : t[1];
  assign high_candidate = root_valid[0] & (~root_valid[1] | ~first_lower) ? t[0] : t[1];

  always_ff @(posedge clk) begin
    if (stage_enable[CHECK_STAGE]) begin
      root_low <= low_candidate;
      root_high <= high_candidate;
      root_any <= |root_valid;
      root_odd <= ^root_valid;
    end
  end

endmodule
