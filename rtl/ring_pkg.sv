// ============================================================================
// ring_pkg.sv                     Flit format and block-wide constants
// ============================================================================

package ring_pkg;

  // Flit
  localparam int FLIT_W    = 160;
  localparam int HDR_W     = 32;
  localparam int PAY_W     = 128;

  // Header fields
  localparam int H_DEST_LO     = 0;
  localparam int H_SRC_LO      = 5;
  localparam int H_THREAD_LO   = 10;
  localparam int H_SIGNAL_LO   = 13;
  localparam int H_SPILLED     = 17;
  localparam int H_RETURNED    = 18;
  localparam int H_RSV         = 19;
  localparam int H_RSV_STOP_LO = 20;
  localparam int H_TAG_LO      = 24;

  // Agents
  localparam int NUM_ENGINES   = 16;
  localparam int NUM_TILES     = 8;
  localparam int ID_MASTER     = 16;
  localparam int ID_AGENT      = 17;

  // Credits
  localparam int PAIR_CREDITS  = 4;
  localparam int SPILL_ROWS    = 64;
  localparam int RSV_WAIT      = 8;

  // Credit lanes
  localparam int CF_FIELDS     = 18;
  localparam int CF_W          = 8;
  localparam int CLANE_W       = CF_FIELDS * CF_W;
  localparam int RSV_W         = 16;

  // Control chain
  localparam int CTL_W         = 8;
  localparam int C_RST         = 0;
  localparam int C_ME_RST      = 1;
  localparam int C_ISO         = 2;
  localparam int C_ME_CLK_EN   = 3;
  localparam int C_LINK_EN     = 4;
  localparam int C_TILE_LO     = 5;

  // Status chain
  localparam int STS_W         = 11;
  localparam int S_DRAINED     = 0;
  localparam int S_ERR_LO      = 1;
  localparam int S_SPILL_LO    = 6;

  // NN registers
  localparam int NN_ENTRIES    = 16;
  localparam int NN_W          = 32;
  localparam int NN_FULL_AT    = 11;
  localparam int NN_WR_W       = 1 + 1 + 4 + 32;

  // Scoreboard
  localparam int SB_THREADS    = 8;
  localparam int SB_SIGNALS    = 16;

  // Scan
  localparam int TILE_CHAINS   = 4;
  localparam int TOP_CHAINS    = 6;

  // Through bus
  localparam int TBUS_DATA_W   = 512;
  localparam int TBUS_SIDE_W   = 64;

endpackage
