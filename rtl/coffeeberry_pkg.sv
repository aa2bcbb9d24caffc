// Shared sizes and types of the projector slice.
package coffeeberry_pkg;

  localparam int LANES = 4;
  localparam int BANKS = 16;

  // ISSUE SPACING
  localparam int TILE_TURNAROUND = 4;  // idle cycles before each backprojection position
  localparam int PRELOAD_CYCLES = 1;   // forward preload ops before each position
  localparam int FLUSH_CYCLES = 2;     // forward flush ops after the last column

  typedef enum logic [1:0] {
    OP_COLUMN = 2'd0,
    OP_PRELOAD = 2'd1,
    OP_FLUSH = 2'd2,
    OP_IDLE = 2'd3
  } op_kind_t;

endpackage
