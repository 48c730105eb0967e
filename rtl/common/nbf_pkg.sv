// Field positions and sizes shared by the array and its tiles.
package nbf_pkg;

  // ATOM RECORD
  localparam int ATOM_W   = 128;
  localparam int POS_W    = 24;
  localparam int X_LSB    = 0;
  localparam int Y_LSB    = 24;
  localparam int Z_LSB    = 48;
  localparam int Q_LSB    = 72;
  localparam int A_LSB    = 84;
  localparam int B_LSB    = 96;
  localparam int TAG_LSB  = 108;
  localparam int PARAM_W  = 12;
  localparam int TAG_W    = 20;
  localparam int MASK_W   = 32;

  // TILE SIZES
  localparam int SLOTS    = 8;
  localparam int BANKS    = 2;

  // TABLE WORD
  localparam int SEGMENTS = 256;
  localparam int INDEX_W  = 8;
  localparam int FRAC_W   = 10;
  localparam int COEF_W   = 120;
  localparam int TERM_W   = 40;
  localparam int C0_W     = 16;
  localparam int C1_W     = 14;
  localparam int C2_W     = 10;

  // FORCE RECORD
  localparam int FORCE_W  = 32;
  localparam int RECORD_W = 116;

  // CONFIGURATION
  localparam int CUTOFF_W = 16;
  localparam int INV_W    = 16;

  // FIXED LATENCIES
  localparam int BROADCAST_CYCLES = 6;
  localparam int TABLE_CYCLES     = 7;

endpackage
