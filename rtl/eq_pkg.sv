// Shared sizes and field positions of the equalizer.
package eq_pkg;

  // SIZING
  localparam int SBG = 8;                   // subband groups per source
  localparam int ENTRIES = 2 * SBG;         // register-file entries
  localparam int ENTRY_BITS = $clog2(ENTRIES);
  localparam int PAIRS = 96;                // RE pairs per symbol
  localparam int DATA_SYMBOLS = 12;

  // PORT WIDTHS
  localparam int DESC_W = 68;
  localparam int TAG_W = 16;
  localparam int LANE_W = 48;

  // DESCRIPTOR FIELDS
  localparam int D_CINIT_LSB = 0;
  localparam int D_K0_LSB = 31;
  localparam int D_SLOT_LSB = 40;
  localparam int D_SOURCE = 48;
  localparam int D_RV_LSB = 49;
  localparam int D_NEW_BLOCK = 51;
  localparam int D_MOD_LSB = 52;
  localparam int D_NSYM_LSB = 54;
  localparam int D_START_LSB = 58;
  localparam int D_SCALE_LSB = 62;

  // TAG FIELDS
  localparam int T_PAIR_LSB = 0;
  localparam int T_SYMBOL_LSB = 7;
  localparam int T_FLAG = 11;               // DMRS on the RE bus, bypass on the LLR bus
  localparam int T_SLOT_LSB = 12;

  // FORMATS
  localparam int IQ_W = 12;
  localparam int NUM_SLOT_W = 18;
  localparam int WEIGHT_SLOT_W = 16;
  localparam int NUM_SUM_W = 22;
  localparam int WEIGHT_SUM_W = 20;
  localparam int GAIN_W = 12;

endpackage
