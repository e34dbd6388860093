// Sample delay of 128 valid symbols in three two-port macros.
module itc_sample_delay
  import itc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [79:0] sample_q,
  input  logic [7:0]  decision_q,
  input  logic        valid_q,
  input  logic [11:0] index_q,
  output logic [95:0] read_data,      // read-data flops, macro m at [32m +: 32]
  output logic        read_valid,     // read_data holds a canceller symbol
  input  logic        bist_mode_q,
  input  logic        bist_enable_q,
  input  logic        bist_write_q,
  input  logic        bist_read_q,
  input  logic [7:0]  bist_addr_q,
  input  logic        bist_data_q
);

  logic [7:0]  pointer;
  logic [7:0]  write_addr;
  logic [7:0]  read_addr;
  logic [95:0] write_word;
  logic [95:0] macro_data;
  logic        primed;

  // ADDRESSES
  // valid_q belongs to the symbol written one cycle earlier, so the pointer moves past
  // that symbol only now, and an invalid symbol is overwritten by the next one.
  assign write_addr = pointer + {7'd0, valid_q};
  assign read_addr = write_addr ^ 8'h80;
  assign write_word = {8'd0, decision_q, sample_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else begin
      pointer <= write_addr;
    end
  end

  // MACROS
  for (genvar m = 0; m < 3; m++) begin : g_macro
    itc_sram_2p_256x32 u_sram (
      .clk          (clk),
      .write_enable (~bist_mode_q),
      .write_addr   (write_addr),
      .write_data   (write_word[32*m +: 32]),
      .read_enable  (~bist_mode_q),
      .read_addr    (read_addr),
      .read_data    (macro_data[32*m +: 32]),
      .bist_enable  (bist_enable_q),
      .bist_write   (bist_write_q),
      .bist_read    (bist_read_q),
      .bist_addr    (bist_addr_q),
      .bist_data    ({32{bist_data_q}})
    );
  end

  // READ DATA
  // Output starts with the symbol whose arrival follows the 128th after reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed <= 1'b0;
      read_valid <= 1'b0;
      read_data <= '0;
    end else begin
      primed <= primed | (valid_q & (index_q == 12'(DELAY_SYMBOLS - 1)));
      read_valid <= valid_q & primed;
      read_data <= macro_data;
    end
  end

endmodule
