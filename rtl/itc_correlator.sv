// Error forming and partial sums of the correlator.
module itc_correlator
  import itc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // SYMBOL AT THE CORRELATOR
  input  logic                      corr_valid,
  input  logic [11:0]               corr_index,
  input  logic [79:0]               corr_sample,
  input  logic [7:0]                corr_tentative,
  input  logic [8*TAPS-1:0]         corr_right_bits,
  input  logic [8*TAPS-1:0]         corr_left_bits,
  input  logic [7:0]                corr_right_fill,
  input  logic [7:0]                corr_left_fill,

  // GROUP PORTS
  input  logic [7:0]                det_decision,
  input  logic                      det_decision_valid,
  input  logic [29:0]               cfg_target,
  input  logic                      cfg_error_source,
  input  logic                      status_clear,
  output logic                      decision_missing,

  // ACCUMULATOR
  input  logic                      take_valid,          // word take_word is read at the symbol one cycle behind corr_*
  input  logic [6:0]                take_word,
  output logic [2*PARTIAL_BITS-1:0] take_sum             // {hi, lo} taken, valid two cycles after take_valid
);

endmodule
