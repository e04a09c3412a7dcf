// Ray setup: direction and t range in F19, axis choice, reciprocal and shear, written to the ray store.
module rtu_ray_setup #(
  parameter  int STORE_DEPTH = 10,
  localparam int INDEX_W     = $clog2(STORE_DEPTH)
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          stall,

  // FROM THE INTAKE
  input  logic                          in_valid,
  input  logic [rtu_pkg::RAY_W-1:0]     in_ray,

  // STORE WRITES
  output logic                          range_write,   // origin, ray ID and t range of a new ray
  output logic [INDEX_W-1:0]            range_index,
  output logic [95:0]                   range_origin,
  output logic [rtu_pkg::RAY_ID_W-1:0]  range_ray_id,
  output logic [18:0]                   range_tmin,
  output logic [18:0]                   range_tmax,
  output logic                          axes_write,
  output logic [INDEX_W-1:0]            axes_index,
  output logic [5:0]                    axes,
  output logic                          axes_ray_ok,
  output logic                          shear_write,   // last group, completes the entry
  output logic [INDEX_W-1:0]            shear_index,
  output logic [56:0]                   shear,

  output logic                          ev_bad_ray
);

  localparam int STAGES  = rtu_pkg::F19_DIV_STAGES;
  localparam logic [18:0] ONE = 19'h1FC00;

  // CONVERSION STAGE
  logic [2:0][18:0] direction;
  logic [2:0]       origin_bad;
  logic [2:0]       direction_bad;
  logic             range_bad;
  logic [INDEX_W-1:0] next_index;

  for (genvar c = 0; c < 3; c++) begin : g_convert
    rtu_f32_to_f19 u_direction (
      .a        (in_ray[96 + 32*c +: 32]),
      .saturate (1'b0),
      .y        (direction[c])
    );

    assign origin_bad[c]    = &in_ray[32*c + 23 +: 8];
    assign direction_bad[c] = &in_ray[96 + 32*c + 23 +: 8];
  end

  rtu_f32_to_f19 u_tmin (
    .a        (in_ray[223:192]),
    .saturate (1'b1),
    .y        (range_tmin)
  );

  rtu_f32_to_f19 u_tmax (
    .a        (in_ray[255:224]),
    .saturate (1'b1),
    .y        (range_tmax)
  );

  // An infinite t bound is allowed, a NaN is not
  assign range_bad = (&in_ray[222:215] & |in_ray[214:192])
                   | (&in_ray[254:247] & |in_ray[246:224]);

  // ADVANCE
  // Every stage holds in a stall, and the intake keeps its head entry.
  logic advance;

  assign advance = ~stall;

  assign range_write  = in_valid & advance;
  assign range_index  = next_index;
  assign range_origin = in_ray[95:0];
  assign range_ray_id = in_ray[271:256];

  always_ff @(posedge clk) begin
    if (rst)
      next_index <= '0;
    else if (range_write)
      next_index <= (next_index == INDEX_W'(STORE_DEPTH - 1)) ? '0 : next_index + 1'b1;
  end

  logic                 convert_valid;
  logic [2:0][18:0]     convert_direction;
  logic                 convert_bad;
  logic [INDEX_W-1:0]   convert_index;

  always_ff @(posedge clk) begin
    if (rst)
      convert_valid <= 1'b0;
    else if (advance)
      convert_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (range_write) begin
      convert_direction <= direction;
      convert_bad       <= |origin_bad | |direction_bad | range_bad;
      convert_index     <= next_index;
    end
  end

  // AXIS STAGE
  // A comparison with a non-finite magnitude is false, as in every F19 test.
  logic [2:0]  finite;
  logic        y_le_x;
  logic        z_le_x;
  logic        z_le_y;
  logic [1:0]  kx;
  logic [1:0]  ky;
  logic [1:0]  kz;
  logic [1:0]  kx_kept;
  logic [1:0]  ky_kept;
  logic [18:0] major;
  logic [18:0] first_minor;
  logic [18:0] second_minor;

  for (genvar c = 0; c < 3; c++) begin : g_finite
    assign finite[c] = ~&convert_direction[c][17:10];
  end

  assign y_le_x = finite[0] & finite[1] & (convert_direction[1][17:0] <= convert_direction[0][17:0]);
  assign z_le_x = finite[0] & finite[2] & (convert_direction[2][17:0] <= convert_direction[0][17:0]);
  assign z_le_y = finite[1] & finite[2] & (convert_direction[2][17:0] <= convert_direction[1][17:0]);

  always_comb begin
    if (y_le_x && z_le_x) begin
      kz      = 2'd0;
      kx_kept = 2'd1;
      ky_kept = 2'd2;
    end else if (z_le_y) begin
      kz      = 2'd1;
      kx_kept = 2'd2;
      ky_kept = 2'd0;
    end else begin
      kz      = 2'd2;
      kx_kept = 2'd0;
      ky_kept = 2'd1;
    end
  end

  assign major = convert_direction[kz];

  // Swap kx and ky for a negative major component to keep the winding
  assign kx = major[18] ? ky_kept : kx_kept;
  assign ky = major[18] ? kx_kept : ky_kept;

  assign first_minor  = convert_direction[kx];
  assign second_minor = convert_direction[ky];

  assign axes_write  = convert_valid & advance;
  assign axes_index  = convert_index;
  assign axes        = {kz, ky, kx};
  assign axes_ray_ok = ~convert_bad & |major[17:10];
  assign ev_bad_ray  = axes_write & ~axes_ray_ok;

  logic                 axis_valid;
  logic [18:0]          axis_major;
  logic [18:0]          axis_first;
  logic [18:0]          axis_second;
  logic [INDEX_W-1:0]   axis_index;

  always_ff @(posedge clk) begin
    if (rst)
      axis_valid <= 1'b0;
    else if (advance)
      axis_valid <= convert_valid;
  end

  always_ff @(posedge clk) begin
    if (axes_write) begin
      axis_major  <= major;
      axis_first  <= first_minor;
      axis_second <= second_minor;
      axis_index  <= convert_index;
    end
  end

  // RECIPROCAL
  logic [18:0] sz;

  rtu_f19_div u_reciprocal (
    .clk    (clk),
    .enable (advance),
    .a      (ONE),
    .b      (axis_major),
    .y      (sz)
  );

  logic                      delay_valid  [1:STAGES];
  logic [18:0]               delay_first  [1:STAGES];
  logic [18:0]               delay_second [1:STAGES];
  logic [INDEX_W-1:0]        delay_index  [1:STAGES];

  always_ff @(posedge clk) begin
    if (rst)
      delay_valid[1] <= 1'b0;
    else if (advance)
      delay_valid[1] <= axis_valid;
  end

  always_ff @(posedge clk) begin
    if (axis_valid && advance) begin
      delay_first[1]  <= axis_first;
      delay_second[1] <= axis_second;
      delay_index[1]  <= axis_index;
    end
  end

  for (genvar s = 2; s <= STAGES; s++) begin : g_delay
    always_ff @(posedge clk) begin
      if (rst)
        delay_valid[s] <= 1'b0;
      else if (advance)
        delay_valid[s] <= delay_valid[s-1];
    end

    always_ff @(posedge clk) begin
      if (delay_valid[s-1] && advance) begin
        delay_first[s]  <= delay_first[s-1];
        delay_second[s] <= delay_second[s-1];
        delay_index[s]  <= delay_index[s-1];
      end
    end
  end

  // SHEAR
  logic [18:0] sx;
  logic [18:0] sy;

  rtu_f19_mul u_shear_x (
    .a (delay_first[STAGES]),
    .b (sz),
    .y (sx)
  );

  rtu_f19_mul u_shear_y (
    .a (delay_second[STAGES]),
    .b (sz),
    .y (sy)
  );

  assign shear_write = delay_valid[STAGES] & advance;
  assign shear_index = delay_index[STAGES];
  assign shear       = {sz, sy, sx};

endmodule
