// Eight-track group of the crosstalk canceller: delay, history, canceller, correlator and accumulators.
module itc_group
  import itc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // NORTH
  input  logic [79:0] eq_sample,
  input  logic [7:0]  eq_decision,
  input  logic        sym_valid,
  input  logic [11:0] sym_index,
  input  logic [71:0] cfg_skew,
  input  logic [29:0] cfg_target,
  input  logic        cfg_error_source,
  output logic        upd_acc_valid,
  output logic [2:0]  upd_acc_pair,
  output logic [3:0]  upd_acc_lag,
  output logic [47:0] upd_acc_data,
  input  logic        upd_coef_valid,
  input  logic [2:0]  upd_coef_pair,
  input  logic [3:0]  upd_coef_lag,
  input  logic [1:0]  upd_coef_enable,
  input  logic [23:0] upd_coef_data,
  output logic [1:0]  upd_status,
  input  logic        upd_status_clear,
  output logic        edge_west_out,
  output logic        edge_east_out,
  input  logic        edge_west_in,
  input  logic        edge_east_in,
  input  logic        bist_mode,
  input  logic        bist_enable,
  input  logic        bist_clear,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic [4:0]  bist_fail,
  input  logic        scan_en,
  input  logic [6:0]  scan_in,
  output logic [6:0]  scan_out,
  input  logic        det_decision_valid,

  // SOUTH
  output logic [79:0] det_sample,
  input  logic [7:0]  det_decision
);

endmodule
