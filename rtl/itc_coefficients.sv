// Active and shadow coefficient sets of one group.
module itc_coefficients
  import itc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         upd_coef_valid,
  input  logic [2:0]                   upd_coef_pair,
  input  logic [3:0]                   upd_coef_lag,
  input  logic [1:0]                   upd_coef_enable,
  input  logic [23:0]                  upd_coef_data,
  input  logic                         coef_swap,
  output logic [8*TAPS*COEF_BITS-1:0]  coef_right,
  output logic [8*TAPS*COEF_BITS-1:0]  coef_left
);

endmodule
