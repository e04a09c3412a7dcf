// Vertex transform: two vertex units move the shell into the ray's sheared frame.
module rtu_lane_transform (
  input  logic         clk,
  input  logic [191:0] pair,             // two vertices, binary32 {z, y, x}
  input  logic [95:0]  origin,
  input  logic [5:0]   axes,             // kx, ky, kz
  input  logic [56:0]  shear,            // Sx, Sy, Sz
  input  logic [3:1]   stage_enable,
  input  logic [2:0]   vertex_write,
  output logic [341:0] vertices          // slots 0 to 5 in pair order, F19 {z, y, x}
);

  logic [56:0] point [6];

  for (genvar k = 0; k < 6; k++) begin : g_point
    assign vertices[57 * k +: 57] = point[k];
  end

  // Pair p fills slots 2p and 2p+1. The shell buffer presents the pairs
  // (v1, w1), (v0, v2) and (w0, w2) in turn, so the minimum cap is complete
  // after two pairs.
  for (genvar unit = 0; unit < 2; unit++) begin : g_unit
    // STAGE 1: SUBTRACT THE ORIGIN
    logic [95:0] vertex;
    logic [31:0] difference_f32 [3];
    logic [31:0] difference [3];

    assign vertex = pair[96 * unit +: 96];

    for (genvar c = 0; c < 3; c++) begin : g_axis
      rtu_f32_sub u_subtract (
        .a(vertex[32 * c +: 32]),
        .b(origin[32 * c +: 32]),
        .y(difference_f32[c])
      );

      always_ff @(posedge clk) begin
        if (stage_enable[1]) begin
          difference[c] <= difference_f32[c];
        end
      end
    end

    // STAGE 2: ROUND AND PERMUTE
    logic [18:0] relative [3];
    logic [18:0] relative_x;
    logic [18:0] relative_y;
    logic [18:0] relative_z;
    logic [18:0] ax [2:3];
    logic [18:0] ay [2:3];
    logic [18:0] az;

    for (genvar c = 0; c < 3; c++) begin : g_round
      rtu_f32_to_f19 u_round (
        .a(difference[c]),
        .saturate(1'b0),
        .y(relative[c])
      );
    end

    assign relative_x = axes[1:0] == 2'd0 ? relative[0] : axes[1:0] == 2'd1 ? relative[1] : relative[2];
    assign relative_y = axes[3:2] == 2'd0 ? relative[0] : axes[3:2] == 2'd1 ? relative[1] : relative[2];
    assign relative_z = axes[5:4] == 2'd0 ? relative[0] : axes[5:4] == 2'd1 ? relative[1] : relative[2];

    always_ff @(posedge clk) begin
      if (stage_enable[2]) begin
        ax[2] <= relative_x;
        ay[2] <= relative_y;
        az <= relative_z;
      end
    end

    // STAGE 3: SHEAR PRODUCTS
    logic [18:0] x_product;
    logic [18:0] y_product;
    logic [18:0] z_product;
    logic [18:0] sx_az;
    logic [18:0] sy_az;
    logic [18:0] z;

    rtu_f19_mul u_sx (
      .a(shear[18:0]),
      .b(az),
      .y(x_product)
    );

    rtu_f19_mul u_sy (
      .a(shear[37:19]),
      .b(az),
      .y(y_product)
    );

    rtu_f19_mul u_sz (
      .a(shear[56:38]),
      .b(az),
      .y(z_product)
    );

    always_ff @(posedge clk) begin
      if (stage_enable[3]) begin
        sx_az <= x_product;
        sy_az <= y_product;
        z <= z_product;
        ax[3] <= ax[2];
        ay[3] <= ay[2];
      end
    end

    // STAGE 4: SHEAR DIFFERENCES INTO THE VERTEX STORE
    logic [18:0] x_difference;
    logic [18:0] y_difference;

    rtu_f19_add u_x (
      .a(ax[3]),
      .b(sx_az),
      .subtract(1'b1),
      .y(x_difference)
    );

    rtu_f19_add u_y (
      .a(ay[3]),
      .b(sy_az),
      .subtract(1'b1),
      .y(y_difference)
    );

    for (genvar p = 0; p < 3; p++) begin : g_store
      always_ff @(posedge clk) begin
        if (vertex_write[p]) begin
          point[2 * p + unit] <= {z, y_difference, x_difference};
        end
      end
    end
  end

endmodule
