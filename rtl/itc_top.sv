// Top level of the 32-track crosstalk canceller.
module itc_top
  import itc_pkg::*;
(
  // NORTH
  input  logic         clk,
  input  logic         rst_n,
  input  logic [319:0] eq_sample,
  input  logic [31:0]  eq_decision,
  input  logic         eq_valid,

  // SOUTH
  output logic [319:0] det_sample,
  output logic         det_sample_valid,
  input  logic [31:0]  det_decision,
  input  logic         det_decision_valid,

  // WEST
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

endmodule
