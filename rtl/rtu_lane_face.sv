// Face solver of the lane: one face of the sheared shell a cycle, both roots.
module rtu_lane_face #(
  // Solver stages, numbered from 1. The square root and the dividers take
  // the stage counts of their units.
  localparam int ROOT_STAGE = 7,                   // first square root stage
  localparam int Q_STAGE = ROOT_STAGE + rtu_pkg::F19_SQRT_STAGES,
  localparam int EDGE_STAGE = 10,                  // first edge term stage
  localparam int U_FIRST = Q_STAGE + 1 > EDGE_STAGE + 4 - rtu_pkg::F19_DIV_STAGES
                         ? Q_STAGE + 1 : EDGE_STAGE + 4 - rtu_pkg::F19_DIV_STAGES,
  localparam int U_STAGE = U_FIRST + rtu_pkg::F19_DIV_STAGES,
  localparam int V_FIRST = U_STAGE + 2,
  localparam int V_STAGE = V_FIRST + rtu_pkg::F19_DIV_STAGES,
  localparam int CHECK_STAGE = V_STAGE + 2
) (
  input  logic         clk,
  input  logic [CHECK_STAGE:1] stage_enable,
  input  logic         root_enable,      // square root pipeline
  input  logic         u_divide_enable,
  input  logic         v_divide_enable,
  input  logic         history_load,
  input  logic         edge_load,
  input  logic [4:0]   front_select,     // one-hot face in stage 1
  input  logic [4:0]   cross_select,     // stage 2
  input  logic [4:0]   edge_first_select,  // stage before the edge stage
  input  logic [4:0]   edge_select,        // edge stage
  input  logic [341:0] vertices,         // v0 v1 v2 w0 w1 w2, each {z, y, x}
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

  // VERTEX HISTORY
  // The stage 1 selection reads the newest vertices, which the next ray starts
  // to overwrite after its own transform. Two older copies keep each ray's
  // vertices long enough for face 4 and for the edge terms.
  logic [341:0] history;
  logic [341:0] edge_vertices;

  always_ff @(posedge clk) begin
    if (history_load) begin
      history <= vertices;
    end
  end

  always_ff @(posedge clk) begin
    if (edge_load) begin
      edge_vertices <= history;
    end
  end

  logic [56:0] newest [6];
  logic [56:0] older [6];
  logic [56:0] oldest [6];

  for (genvar k = 0; k < 6; k++) begin : g_vertex
    assign newest[k] = vertices[57 * k +: 57];
    assign older[k] = history[57 * k +: 57];
    assign oldest[k] = edge_vertices[57 * k +: 57];
  end

  // STAGE 1: CORNER PRODUCTS
  // A ray's five faces need 13 distinct cross products c(P, Q) = Px*Qy - Py*Qx,
  // so three cross units serve them. The caps have Fa = F0 and Fb = F2, F0 of
  // faces 3 and 4 is F2 of the face before, and c(v0, w0), made beside face 0,
  // is F0 of face 2 and F2 of face 4.
  //
  //   face   unit 0      unit 1      unit 2
  //   0      c(v0, v2)   c(v1, v2)   c(v0, w0)
  //   1      c(w0, w2)   c(w1, w2)   -
  //   2      c(v1, w0)   c(v1, w1)   c(v0, w1)
  //   3      c(v2, w1)   c(v2, w2)   c(v1, w2)
  //   4      c(v0, w2)   -           c(v2, w0)
  //
  // Face 4 reads v0 from the history copy, since the next ray may already
  // have replaced it in the newest vertices.
  logic [37:0] recent [6];         // x and y of the newest vertices
  logic [37:0] held_v0;
  logic [37:0] left [3];           // x in 18:0, y in 37:19
  logic [37:0] right [3];

  for (genvar k = 0; k < 6; k++) begin : g_recent
    assign recent[k] = newest[k][37:0];
  end

  assign held_v0 = older[0][37:0];

  assign left[0] = choose_point(front_select, recent[0], recent[3], recent[1], recent[2], held_v0);
  assign right[0] = choose_point(front_select, recent[2], recent[5], recent[3], recent[4], recent[5]);
  assign left[1] = choose_point(front_select, recent[1], recent[4], recent[1], recent[2], 38'd0);
  assign right[1] = choose_point(front_select, recent[2], recent[5], recent[4], recent[5], 38'd0);
  assign left[2] = choose_point(front_select, recent[0], 38'd0, recent[0], recent[1], recent[2]);
  assign right[2] = choose_point(front_select, recent[3], 38'd0, recent[4], recent[5], recent[3]);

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
      if (stage_enable[1]) begin
        xy_term[k] <= xy_product[k];
        yx_term[k] <= yx_product[k];
      end
    end
  end

  // STAGE 2: CROSS PRODUCTS F0, F2, Fa AND Fb
  logic [18:0] crossed [3];
  logic [18:0] cross_v0w0;
  logic [18:0] cross_next [4];
  logic [18:0] cross_value [4];    // F0, F2, Fa, Fb

  for (genvar k = 0; k < 3; k++) begin : g_cross_difference
    rtu_f19_add u_cross (
      .a(xy_term[k]),
      .b(yx_term[k]),
      .subtract(1'b1),
      .y(crossed[k])
    );
  end

  assign cross_next[0] = choose_value(cross_select, crossed[0], crossed[0], cross_v0w0,
                                      cross_value[1], cross_value[1]);
  assign cross_next[1] = choose_value(cross_select, crossed[1], crossed[1], crossed[1],
                                      crossed[1], cross_v0w0);
  assign cross_next[2] = choose_value(cross_select, crossed[0], crossed[0], crossed[2],
                                      crossed[2], crossed[2]);
  assign cross_next[3] = choose_value(cross_select, crossed[1], crossed[1], crossed[0],
                                      crossed[0], crossed[0]);

  always_ff @(posedge clk) begin
    if (stage_enable[2] & cross_select[0]) begin
      cross_v0w0 <= crossed[2];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_cross_value
    always_ff @(posedge clk) begin
      if (stage_enable[2]) begin
        cross_value[k] <= cross_next[k];
      end
    end
  end

  // STAGE 3: m AND F0 + F2
  logic [18:0] m_sum;
  logic [18:0] f_sum;
  logic [18:0] m;
  logic [18:0] f0_f2;
  logic [18:0] f0 [3:U_FIRST - 1];
  logic [18:0] a [4:U_FIRST - 1];
  logic [18:0] h [4:Q_STAGE - 1];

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
    if (stage_enable[3]) begin
      m <= m_sum;
      f0_f2 <= f_sum;
      f0[3] <= cross_value[0];
    end
  end

  // STAGE 4: a AND h
  logic [18:0] a_difference;
  logic [18:0] h_difference;

  rtu_f19_add u_a (
    .a(f0_f2),
    .b(m),
    .subtract(1'b1),
    .y(a_difference)
  );

  rtu_f19_add u_h (
    .a(f0[3]),
    .b(half(m)),
    .subtract(1'b1),
    .y(h_difference)
  );

  always_ff @(posedge clk) begin
    if (stage_enable[4]) begin
      a[4] <= a_difference;
      h[4] <= h_difference;
      f0[4] <= f0[3];
    end
  end

  // STAGE 5: h*h AND a*F0
  logic [18:0] hh_product;
  logic [18:0] af_product;
  logic [18:0] hh;
  logic [18:0] af;

  rtu_f19_mul u_hh (
    .a(h[4]),
    .b(h[4]),
    .y(hh_product)
  );

  rtu_f19_mul u_af (
    .a(a[4]),
    .b(f0[4]),
    .y(af_product)
  );

  always_ff @(posedge clk) begin
    if (stage_enable[5]) begin
      hh <= hh_product;
      af <= af_product;
    end
  end

  // STAGE 6: DISCRIMINANT
  logic [18:0] discriminant_difference;
  logic [18:0] discriminant;

  rtu_f19_add u_discriminant (
    .a(hh),
    .b(af),
    .subtract(1'b1),
    .y(discriminant_difference)
  );

  always_ff @(posedge clk) begin
    if (stage_enable[6]) begin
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
  for (genvar s = 5; s < U_FIRST; s++) begin : g_carry_af
    always_ff @(posedge clk) begin
      if (stage_enable[s]) begin
        a[s] <= a[s - 1];
        f0[s] <= f0[s - 1];
      end
    end
  end

  for (genvar s = 5; s < Q_STAGE; s++) begin : g_carry_h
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
  // The operands of the first edge subtractions are selected a stage ahead,
  // face 0 from the history copy and the others from the edge copy, to keep
  // the selector out of the subtraction stage.
  logic [56:0] p00_next;
  logic [56:0] p01_next;
  logic [18:0] z10_next;
  logic [18:0] z11_next;
  logic [56:0] p00;
  logic [56:0] p01;
  logic [18:0] z10;
  logic [18:0] z11;

  assign p00_next = choose_vertex(edge_first_select, older[0], oldest[3], oldest[0],
                                  oldest[1], oldest[2]);
  assign p01_next = choose_vertex(edge_first_select, older[2], oldest[5], oldest[3],
                                  oldest[4], oldest[5]);
  assign z10_next = choose_value(edge_first_select, older[1][56:38], oldest[4][56:38],
                                 oldest[1][56:38], oldest[2][56:38], oldest[0][56:38]);
  assign z11_next = choose_value(edge_first_select, older[2][56:38], oldest[5][56:38],
                                 oldest[4][56:38], oldest[5][56:38], oldest[3][56:38]);

  always_ff @(posedge clk) begin
    if (stage_enable[EDGE_STAGE - 1]) begin
      p00 <= p00_next;
      p01 <= p01_next;
      z10 <= z10_next;
      z11 <= z11_next;
    end
  end

  // P10 and P11 in x and y go along unchanged, so they are read in the edge
  // stage itself.
  logic [37:0] p10_point;
  logic [37:0] p11_point;

  assign p10_point = choose_point(edge_select, oldest[1][37:0], oldest[4][37:0], oldest[1][37:0],
                                  oldest[2][37:0], oldest[0][37:0]);
  assign p11_point = choose_point(edge_select, oldest[2][37:0], oldest[5][37:0], oldest[4][37:0],
                                  oldest[5][37:0], oldest[3][37:0]);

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
    .a(z10),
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
    .b(z10),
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
      x10 <= p10_point[18:0];
      y10 <= p10_point[37:19];
      x11 <= p11_point[18:0];
      y11 <= p11_point[37:19];
      z00[EDGE_STAGE] <= p00[56:38];
    end
  end

  // Axis choice, ddz
  logic        axis_x;
  logic [18:0] ddz_difference;
  logic [18:0] p10c;
  logic [18:0] p11c;
  logic [18:0] p00c [EDGE_STAGE + 1:U_STAGE];
  logic [18:0] d0 [EDGE_STAGE + 1:U_STAGE];
  logic [18:0] ddz [EDGE_STAGE + 1:U_STAGE - 1];

  assign axis_x = less_equal({1'b0, dy01[17:0]}, {1'b0, dx01[17:0]});

  rtu_f19_add u_ddz (
    .a(dz1),
    .b(dz0[EDGE_STAGE]),
    .subtract(1'b1),
    .y(ddz_difference)
  );

  always_ff @(posedge clk) begin
    if (stage_enable[EDGE_STAGE + 1]) begin
      p00c[EDGE_STAGE + 1] <= axis_x ? x00 : y00;
      p10c <= axis_x ? x10 : y10;
      p11c <= axis_x ? x11 : y11;
      d0[EDGE_STAGE + 1] <= axis_x ? dx01 : dy01;
      ddz[EDGE_STAGE + 1] <= ddz_difference;
    end
  end

  // e and d1
  logic [18:0] e_difference;
  logic [18:0] d1_difference;
  logic [18:0] e [EDGE_STAGE + 2:U_STAGE - 1];
  logic [18:0] d1;

  rtu_f19_add u_e (
    .a(p10c),
    .b(p00c[EDGE_STAGE + 1]),
    .subtract(1'b1),
    .y(e_difference)
  );

  rtu_f19_add u_d1 (
    .a(p11c),
    .b(p10c),
    .subtract(1'b1),
    .y(d1_difference)
  );

  always_ff @(posedge clk) begin
    if (stage_enable[EDGE_STAGE + 2]) begin
      e[EDGE_STAGE + 2] <= e_difference;
      d1 <= d1_difference;
    end
  end

  // dd
  logic [18:0] dd_difference;
  logic [18:0] dd [EDGE_STAGE + 3:U_STAGE - 1];

  rtu_f19_add u_dd (
    .a(d1),
    .b(d0[EDGE_STAGE + 2]),
    .subtract(1'b1),
    .y(dd_difference)
  );

  always_ff @(posedge clk) begin
    if (stage_enable[EDGE_STAGE + 3]) begin
      dd[EDGE_STAGE + 3] <= dd_difference;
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

  for (genvar s = EDGE_STAGE + 2; s <= U_STAGE; s++) begin : g_carry_p00c
    always_ff @(posedge clk) begin
      if (stage_enable[s]) begin
        p00c[s] <= p00c[s - 1];
        d0[s] <= d0[s - 1];
      end
    end
  end

  for (genvar s = EDGE_STAGE + 2; s < U_STAGE; s++) begin : g_carry_ddz
    always_ff @(posedge clk) begin
      if (stage_enable[s]) begin
        ddz[s] <= ddz[s - 1];
      end
    end
  end

  for (genvar s = EDGE_STAGE + 3; s < U_STAGE; s++) begin : g_carry_e
    always_ff @(posedge clk) begin
      if (stage_enable[s]) begin
        e[s] <= e[s - 1];
      end
    end
  end

  for (genvar s = EDGE_STAGE + 4; s < U_STAGE; s++) begin : g_carry_dd
    always_ff @(posedge clk) begin
      if (stage_enable[s]) begin
        dd[s] <= dd[s - 1];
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
    logic [18:0] ue_product;
    logic [18:0] udd_product;
    logic [18:0] uez_product;
    logic [18:0] uddz_product;
    logic [18:0] ue;
    logic [18:0] udd;
    logic [18:0] uez;
    logic [18:0] uddz;
    logic        u_ok [U_STAGE:V_STAGE - 1];

    rtu_f19_mul u_ue (
      .a(u[r]),
      .b(e[U_STAGE - 1]),
      .y(ue_product)
    );

    rtu_f19_mul u_udd (
      .a(u[r]),
      .b(dd[U_STAGE - 1]),
      .y(udd_product)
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
        ue <= ue_product;
        udd <= udd_product;
        uez <= uez_product;
        uddz <= uddz_product;
        u_ok[U_STAGE] <= unit_range(u[r]);
      end
    end

    // Point on the segment and its direction
    logic [18:0] x0_sum;
    logic [18:0] dx_sum;
    logic [18:0] z0_sum;
    logic [18:0] dz_sum;
    logic [18:0] x0;
    logic [18:0] dx;
    logic [18:0] z0 [U_STAGE + 1:V_STAGE];
    logic [18:0] dz [U_STAGE + 1:V_STAGE - 1];

    rtu_f19_add u_x0 (
      .a(p00c[U_STAGE]),
      .b(ue),
      .subtract(1'b0),
      .y(x0_sum)
    );

    rtu_f19_add u_dx (
      .a(d0[U_STAGE]),
      .b(udd),
      .subtract(1'b0),
      .y(dx_sum)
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
        x0 <= x0_sum;
        dx <= dx_sum;
        z0[U_STAGE + 1] <= z0_sum;
        dz[U_STAGE + 1] <= dz_sum;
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
