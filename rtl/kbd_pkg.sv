// ============================================================================
// kbd_pkg.sv : detector parameters, word formats and field positions
// ============================================================================

package kbd_pkg;

  // ==========================================================================
  // Sizing
  // ==========================================================================

  // survivor count, set once for the whole design
  localparam int K               = 4;
  localparam int NUM_ENGINES     = 8;
  localparam int NUM_ANTENNAS    = 4;
  localparam int NUM_LAYERS      = 4;
  localparam int NUM_REAL_LAYERS = 8;
  localparam int LAYER_CYCLES    = 12;
  localparam int VECTOR_CYCLES   = NUM_REAL_LAYERS * LAYER_CYCLES;

  // buffers and queues
  localparam int ENG_VEC_DEPTH = 2;
  localparam int ENG_QR_DEPTH  = 2;
  localparam int DOQ_DEPTH     = 64;

  // scan
  localparam int ENG_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 40;

  // ==========================================================================
  // Port words
  // ==========================================================================

  localparam int SAMPLE_W  = 12;
  localparam int SUBC_W    = 12;
  localparam int SYMBOL_W  = 4;
  localparam int SHIFT_W   = 4;
  localparam int LLR_W     = 6;
  localparam int NUM_LLRS  = 24;
  localparam int CLIP_W    = 5;

  // received vector (rx_data, vec_data)
  localparam int RX_W          = 116;
  localparam int RX_SUBC_LSB   = 96;
  localparam int RX_SYMBOL_LSB = 108;
  localparam int RX_SHIFT_LSB  = 112;

  // channel column (ch_data)
  localparam int CH_W          = 112;
  localparam int CH_SUBC_LSB   = 96;
  localparam int CH_COLUMN_LSB = 108;
  localparam int CH_FIRST_BIT  = 110;
  localparam int CH_LAST_BIT   = 111;

  // LLR word (llr_data)
  localparam int LLR_WORD_W     = 160;
  localparam int LLR_SUBC_LSB   = 144;
  localparam int LLR_SYMBOL_LSB = 156;

  // ==========================================================================
  // QR word
  // ==========================================================================

  localparam int QR_W        = 512;
  localparam int QR_ADDR_W   = 9;
  localparam int Q_W         = 10;
  localparam int RDIAG_W     = 12;
  localparam int ROFF_W      = 11;
  localparam int EXP_W       = 4;
  localparam int PERM_W      = 2;

  localparam int QR_Q_LSB    = 0;
  localparam int QR_RDIAG_LSB = 320;
  localparam int QR_ROFF_LSB = 368;
  localparam int QR_EXP_LSB  = 500;
  localparam int QR_PERM_LSB = 504;

  // ==========================================================================
  // Search arithmetic
  // ==========================================================================

  localparam int Z_W        = 14;
  localparam int SYM_W      = 3;
  localparam int PD_W       = 20;
  localparam int PD_MAX     = (1 << PD_W) - 1;
  localparam int DIST_LIMIT = 4095;
  localparam int INC_SHIFT  = 6;

  // ==========================================================================
  // Memories
  // ==========================================================================

  localparam int CHAN_ADDR_W  = 8;
  localparam int CHAN_DATA_W  = 128;
  localparam int CHAN_MACROS  = 8;
  localparam int CAND_ADDR_W  = 8;
  localparam int CAND_DATA_W  = 64;
  localparam int CAND_SLOTS   = 256 / K;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam int HADDR_W = 12;

  localparam logic [11:0] REG_ID      = 12'h000;
  localparam logic [11:0] REG_CTRL    = 12'h004;
  localparam logic [11:0] REG_STATUS  = 12'h008;
  localparam logic [11:0] REG_ERRCNT  = 12'h00C;
  localparam logic [11:0] REG_VECCNT  = 12'h010;
  localparam logic [11:0] REG_LLRCNT  = 12'h014;
  localparam logic [11:0] REG_MATCNT  = 12'h018;
  localparam logic [11:0] REG_SCRATCH = 12'h01C;

  localparam logic [31:0] ID_VALUE    = 32'h4B42_4401;

  // configuration and status words across the clock domains
  localparam int CFG_W    = 1 + CLIP_W;
  localparam int STATUS_W = 1 + 1 + NUM_ENGINES + 32 + 32 + 32 + 32;

endpackage
