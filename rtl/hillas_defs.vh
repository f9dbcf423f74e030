// ============================================================================
// hillas_defs.vh
// Sizes shared by every level of the engine
// ============================================================================

// Sizing parameter: pixel lanes per tile (6 or 3)
localparam integer LANES        = 6;
localparam integer SLOTS        = 6 / LANES;

// Camera and event
localparam integer TILES        = 6;
localparam integer STRIPE_COLS  = 6;
localparam integer CAMERA_COLS  = 36;
localparam integer CAMERA_ROWS  = 40;
localparam integer ROW_BEATS    = 16;
localparam integer SAMPLE_BITS  = 12;

// Arithmetic widths
localparam integer CHARGE_BITS  = 16;
localparam integer TIME_BITS    = 4;
localparam integer MOMENT_BITS  = 44;
