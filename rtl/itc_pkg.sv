// Sizes shared by the group partition and the top level of the canceller.
package itc_pkg;

  // SIZING
  localparam int TAPS = 4;                     // taps per neighbor, set by the group cell count; 4 to 8
                                               // since release 1.4 (itc_accumulator stops at others)
  localparam int HALF_TAPS = TAPS / 2;
  localparam int WORDS = 8 * TAPS;             // accumulator words per bank
  localparam int SLOT_PERIOD = (16 + (16 - TAPS) - 1) / (16 - TAPS);

  // WIDTHS
  localparam int SAMPLE_BITS = 10;
  localparam int COEF_BITS = 12;
  localparam int ERROR_BITS = 8;
  localparam int PARTIAL_BITS = 17;
  localparam int ACC_BITS = 24;
  localparam int SKEW_BITS = 8;
  localparam int TARGET_BITS = 10;

  // PIPELINE
  localparam int DELAY_SYMBOLS = 128;
  localparam int BLOCK_SYMBOLS = 4096;
  localparam int FRAME_SYMBOLS = 256;
  localparam int SWAP_INDEX = 3072;
  localparam int FILL_SYMBOLS = 128;
  localparam int MAX_SKEW = 80;

endpackage
