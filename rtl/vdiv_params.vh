// ============================================================================
// vdiv_params.vh -- VDIV sizing parameters
// ============================================================================

localparam NUM_DIVIDERS = 4;
localparam NUM_LANES    = 8;
localparam NUM_SLOTS    = 128;
localparam NUM_UOPS     = 16;
