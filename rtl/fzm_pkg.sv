// ============================================================================
// fzm_pkg.sv : shared sizes and word fields
// ============================================================================

package fzm_pkg;

  // Blocks and buffers
  localparam int NUM_BLOCKS   = 273;
  localparam int BLOCK_W      = 9;
  localparam int NUM_BANKS    = 5;
  localparam int BANK_DEPTH   = 256;
  localparam int BANK_ADDR_W  = 8;
  localparam int WORD_W       = 128;
  localparam int HB_WORDS     = NUM_BANKS * BANK_DEPTH;
  localparam int HB_ADDR_W    = 11;

  // Element formats
  localparam int H_W          = 12;
  localparam int D_W          = 16;
  localparam int G_W          = 16;
  localparam int X_W          = 16;

  // H column word fields
  localparam int HW_D_LSB     = 96;
  localparam int HW_BLOCK_LSB = 112;
  localparam int HW_MOD_LSB   = 121;
  localparam int HW_UNBIAS    = 123;

  // Output word
  localparam int EQ_W         = 160;
  localparam int RX_W         = 96;

  // Fixed delay from est_take to the first column at the engine
  localparam int HB_READ_LATENCY = 3;

endpackage
