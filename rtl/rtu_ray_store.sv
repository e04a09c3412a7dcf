// Set-up rays of the current and next leaves, kept for the passes of their leaf.
module rtu_ray_store #(
  parameter  int STORE_DEPTH = 10,
  localparam int INDEX_W     = $clog2(STORE_DEPTH)
) (
  input  logic                          clk,
  input  logic                          rst,

  // WRITES FROM RAY SETUP
  input  logic                          range_write,
  input  logic [INDEX_W-1:0]            range_index,
  input  logic [95:0]                   range_origin,
  input  logic [rtu_pkg::RAY_ID_W-1:0]  range_ray_id,
  input  logic [18:0]                   range_tmin,
  input  logic [18:0]                   range_tmax,
  input  logic                          axes_write,
  input  logic [INDEX_W-1:0]            axes_index,
  input  logic [5:0]                    axes,
  input  logic                          axes_ray_ok,
  input  logic                          shear_write,
  input  logic [INDEX_W-1:0]            shear_index,
  input  logic [56:0]                   shear,

  // READ BY THE BROADCAST
  input  logic [INDEX_W-1:0]            read_index,
  input  logic                          read_free,     // last broadcast of the entry
  output logic                          read_ready,
  output logic                          read_ray_ok,
  output logic [95:0]                   read_origin,
  output logic [5:0]                    read_axes,
  output logic [56:0]                   read_shear,
  output logic [18:0]                   read_tmin,
  output logic [18:0]                   read_tmax,
  output logic [rtu_pkg::RAY_ID_W-1:0]  read_ray_id
);

  logic [STORE_DEPTH-1:0]               ready;
  logic [95:0]                          origin  [STORE_DEPTH];
  logic [rtu_pkg::RAY_ID_W-1:0]         ray_id  [STORE_DEPTH];
  logic [18:0]                          tmin    [STORE_DEPTH];
  logic [18:0]                          tmax    [STORE_DEPTH];
  logic [5:0]                           axes_of [STORE_DEPTH];
  logic                                 ray_ok  [STORE_DEPTH];
  logic [56:0]                          shear_of[STORE_DEPTH];

  // ENTRIES
  // The three groups of an entry arrive in order, and the shear group
  // marks it ready. The admission rule keeps the number of rays held
  // within the depth, so an entry is never written while it is ready.
  for (genvar e = 0; e < STORE_DEPTH; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (range_write && range_index == INDEX_W'(e)) begin
        origin[e] <= range_origin;
        ray_id[e] <= range_ray_id;
        tmin[e]   <= range_tmin;
        tmax[e]   <= range_tmax;
      end
    end

    always_ff @(posedge clk) begin
      if (axes_write && axes_index == INDEX_W'(e)) begin
        axes_of[e] <= axes;
        ray_ok[e]  <= axes_ray_ok;
      end
    end

    always_ff @(posedge clk) begin
      if (shear_write && shear_index == INDEX_W'(e))
        shear_of[e] <= shear;
    end

    always_ff @(posedge clk) begin
      if (rst)
        ready[e] <= 1'b0;
      else if (shear_write && shear_index == INDEX_W'(e))
        ready[e] <= 1'b1;
      else if (read_free && read_index == INDEX_W'(e))
        ready[e] <= 1'b0;
    end
  end

  a_no_overwrite: assert property (@(posedge clk) disable iff (rst)
    !range_write || !ready[range_index]);

  // READ
  assign read_ready  = ready[read_index];
  assign read_ray_ok = ray_ok[read_index];
  assign read_origin = origin[read_index];
  assign read_axes   = axes_of[read_index];
  assign read_shear  = shear_of[read_index];
  assign read_tmin   = tmin[read_index];
  assign read_tmax   = tmax[read_index];
  assign read_ray_id = ray_id[read_index];

endmodule
