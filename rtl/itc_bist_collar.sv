// MBIST command registers and read compare of one group.
module itc_bist_collar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_mode,
  input  logic        bist_enable,
  input  logic        bist_clear,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic        bist_mode_q,
  output logic        bist_enable_q,
  output logic        bist_write_q,
  output logic        bist_read_q,
  output logic [7:0]  bist_addr_q,
  output logic        bist_data_q,
  input  logic [95:0] delay_read_data,
  input  logic [31:0] history_read_data,
  input  logic [47:0] acc_read_data,
  output logic [4:0]  bist_fail
);

endmodule
