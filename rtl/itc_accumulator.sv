// Accumulator rotation and readout of one group.
module itc_accumulator
  import itc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // SYMBOL AT THE CORRELATOR
  input  logic                      corr_valid,
  input  logic [11:0]               corr_index,

  // CORRELATOR
  output logic                      take_valid,
  output logic [6:0]                take_word,
  input  logic [2*PARTIAL_BITS-1:0] take_sum,

  // READOUT
  output logic                      upd_acc_valid,
  output logic [2:0]                upd_acc_pair,
  output logic [3:0]                upd_acc_lag,
  output logic [47:0]               upd_acc_data,

  // MBIST
  input  logic                      bist_mode_q,
  input  logic                      bist_enable_q,
  input  logic                      bist_write_q,
  input  logic                      bist_read_q,
  input  logic [7:0]                bist_addr_q,
  input  logic                      bist_data_q,
  output logic [47:0]               acc_read_data
);

endmodule
