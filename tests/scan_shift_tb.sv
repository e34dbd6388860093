`timescale 1ns/1ps
module scan_shift_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic [319:0] eq_sample = '0;
  logic [31:0]  eq_decision = '0;
  logic         eq_valid = 1'b0;
  logic [319:0] det_sample;
  logic         det_sample_valid;
  logic [31:0]  det_decision = '0;
  logic         det_decision_valid = 1'b0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [9:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_clk;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;

  logic done;
  int   failures;

  itc_top dut (.*);

  scan_shift_check #(.CHAINS(32)) u_check (
    .scan_clk (scan_clk),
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
