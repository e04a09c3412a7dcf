// Shared sizes, record layouts and fixed latencies of Blueberry-RTU.
package rtu_pkg;

  // FORMATS
  localparam int F19_W      = 19;
  localparam int F32_W      = 32;
  localparam int F19_NONFINITE = 19'h3FE00;
  localparam int F19_MAX_FINITE = 19'h3FBFF;

  // Register stages inside the pipelined units
  localparam int F19_DIV_STAGES  = 4;
  localparam int F19_SQRT_STAGES = 3;

  // PORT RECORDS
  localparam int RAY_W      = 272;
  localparam int SHELL_W    = 512;
  localparam int CAND_W     = 80;
  localparam int RAY_ID_W   = 16;
  localparam int SHELL_ID_W = 26;

  // LANE INTERFACE
  localparam int LOAD_W     = 288;
  localparam int SCAN_LANE  = 4;
  localparam int ACTIVE_PARTS = 4;  // parts of the lane's active shell buffer

  // Cycles from bcast_valid at the lane's pins to hit_valid at its pins,
  // counted in cycles without stall.
  localparam int LANE_LATENCY = 28 + F19_SQRT_STAGES + 2 * F19_DIV_STAGES;

  // LEAF CONTROL
  localparam int MAX_LANES  = 16;
  localparam int LANE_IDX_W = 4;
  localparam int MAX_RAYS   = 8;
  localparam int SLOTS      = 4;
  localparam int SLOT_W     = 2;
  localparam int RAY_SLOT_CYCLES = 5;

endpackage
