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

  logic       clear_q;
  logic [1:0] read_pipe;
  logic       data_pipe;
  logic [4:0] expected_q;               // one copy of the expected bit beside each macro
  logic [4:0] mismatch;

  // COMMAND REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_mode_q   <= 1'b0;
      bist_enable_q <= 1'b0;
      bist_write_q  <= 1'b0;
      bist_read_q   <= 1'b0;
      bist_addr_q   <= '0;
      bist_data_q   <= 1'b0;
      clear_q       <= 1'b0;
    end else begin
      bist_mode_q   <= bist_mode;
      bist_enable_q <= bist_enable;
      bist_write_q  <= bist_write;
      bist_read_q   <= bist_read;
      bist_addr_q   <= bist_addr;
      bist_data_q   <= bist_data;
      clear_q       <= bist_clear;
    end
  end

  // EXPECTED WORD
  // The macro captures the read at the next edge and the read-data flops one edge later. The
  // group's macros stand up to 1.7 mm apart, and the whole compare with the sticky bits missed
  // the 170 MHz grade by 0.39 ns, so each macro's compare takes its own copy of the expected
  // bit and is registered beside the macro's read-data flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= '0;
      data_pipe <= 1'b0;
      expected_q <= '0;
    end else begin
      read_pipe <= {read_pipe[0], bist_read_q};
      data_pipe <= bist_data_q;
      expected_q <= {5{data_pipe}};
    end
  end

  // COMPARE
  always_comb begin
    for (int m = 0; m < 3; m++) begin
      mismatch[m] = delay_read_data[32*m +: 32] != {32{expected_q[m]}};
    end
    mismatch[3] = history_read_data != {32{expected_q[3]}};
    mismatch[4] = acc_read_data != {48{expected_q[4]}};
  end

  // STICKY FAIL BITS
  logic [4:0] mismatch_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_q <= '0;
    end else if (clear_q) begin
      mismatch_q <= '0;
    end else begin
      mismatch_q <= mismatch & {5{read_pipe[1]}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else if (clear_q) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= bist_fail | mismatch_q;
    end
  end

endmodule
