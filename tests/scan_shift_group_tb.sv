`timescale 1ns/1ps
module scan_shift_group_tb;

  logic        clk;
  logic        rst_n = 1'b1;
  logic [79:0] eq_sample = '0;
  logic [7:0]  eq_decision = '0;
  logic        sym_valid = 1'b0;
  logic [11:0] sym_index = '0;
  logic [71:0] cfg_skew = '0;
  logic [29:0] cfg_target = '0;
  logic        cfg_error_source = 1'b0;
  logic        upd_acc_valid;
  logic [2:0]  upd_acc_pair;
  logic [3:0]  upd_acc_lag;
  logic [47:0] upd_acc_data;
  logic        upd_coef_valid = 1'b0;
  logic [2:0]  upd_coef_pair = '0;
  logic [3:0]  upd_coef_lag = '0;
  logic [1:0]  upd_coef_enable = '0;
  logic [23:0] upd_coef_data = '0;
  logic [1:0]  upd_status;
  logic        upd_status_clear = 1'b0;
  logic        edge_west_out;
  logic        edge_east_out;
  logic        edge_west_in = 1'b0;
  logic        edge_east_in = 1'b0;
  logic        bist_mode = 1'b0;
  logic        bist_enable = 1'b0;
  logic        bist_clear = 1'b0;
  logic        bist_write = 1'b0;
  logic        bist_read = 1'b0;
  logic [7:0]  bist_addr = '0;
  logic        bist_data = 1'b0;
  logic [4:0]  bist_fail;
  logic        scan_en = 1'b1;
  logic [6:0]  scan_in;
  logic [6:0]  scan_out;
  logic        det_decision_valid = 1'b0;
  logic [79:0] det_sample;
  logic [7:0]  det_decision = '0;

  logic done;
  int   failures;

  itc_group dut (.*);

  scan_shift_check #(.CHAINS(7)) u_check (
    .scan_clk (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done),
    .failures (failures)
  );

  initial begin
    wait (done);
    if (failures != 0)
      $fatal(1, "SCAN FAIL");
    $display("SCAN PASS");
    $finish;
  end

endmodule
