// Decision history of the group: packing, history macro, windows and their timing.
module itc_history
  import itc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [7:0]          decision_q,
  input  logic                valid_q,
  input  logic                edge_west_in,
  input  logic                edge_east_in,
  input  logic [71:0]         skew_q,
  input  logic                read_valid,       // canceller symbol in the sample delay's read-data flops
  input  logic                status_clear,
  output logic [8*TAPS-1:0]   right_bits,
  output logic [8*TAPS-1:0]   left_bits,
  output logic [7:0]          right_fill,
  output logic [7:0]          left_fill,
  output logic                coef_swap,
  output logic                corr_valid,
  output logic [11:0]         corr_index,
  output logic [8*TAPS-1:0]   corr_right_bits,
  output logic [8*TAPS-1:0]   corr_left_bits,
  output logic [7:0]          corr_right_fill,
  output logic [7:0]          corr_left_fill,
  output logic                window_miss,
  output logic [31:0]         read_data,        // read-data flops
  input  logic                bist_mode_q,
  input  logic                bist_enable_q,
  input  logic                bist_write_q,
  input  logic                bist_read_q,
  input  logic [7:0]          bist_addr_q,
  input  logic                bist_data_q
);

  // A word loaded for symbol index i is used up to index i + 31 + TAPS - 1.
  localparam int ARM_INDEX = FILL_SYMBOLS - 30 - TAPS;

  // CANCELLER SYMBOL INDEX
  // The block end and the swap point are decoded one cycle ahead, off the window load path.
  logic [11:0] index_q;                 // index of the symbol in the read-data flops
  logic [11:0] index_next;
  logic        started;
  logic        block_end;
  logic        swap_point;
  logic        idle_init;

  assign index_next = index_q + {11'd0, read_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_q <= '0;
      started <= 1'b0;
      block_end <= 1'b0;
      swap_point <= 1'b0;
    end else begin
      index_q <= index_next;
      started <= started | read_valid;
      block_end <= index_next == 12'(BLOCK_SYMBOLS - 1);
      swap_point <= index_next == 12'(SWAP_INDEX - 1);
    end
  end

  assign idle_init = ~started & ~read_valid;

  // The new set is active from the edge at which symbol 3071 enters stage 1.
  assign coef_swap = read_valid & swap_point;

  // SKEWS AND FILL
  // A pair whose skew changes at a block start is unfilled for the first 128 symbols.
  logic [71:0] skew_active;
  logic [8:0]  fresh;
  logic [8:0]  changed;
  logic [8:0]  fresh_next;
  logic        filled_index;

  for (genvar f = 0; f < 9; f++) begin : g_field
    assign changed[f] = skew_q[8*f +: 8] != skew_active[8*f +: 8];
  end

  // The skews in use and the fresh flags change only before the first symbol and at a
  // block's last symbol.
  logic skew_clk;

  itc_clock_gate u_skew_gate (
    .clk         (clk),
    .enable      (idle_init | (read_valid & block_end)),
    .test_enable (scan_en),
    .gated_clk   (skew_clk)
  );

  always_ff @(posedge skew_clk or negedge rst_n) begin
    if (!rst_n) begin
      skew_active <= '0;
      fresh <= '1;
    end else begin
      skew_active <= skew_q;
      if (!idle_init) begin
        fresh <= changed;
      end
    end
  end

  assign filled_index = index_q >= 12'(FILL_SYMBOLS);
  assign right_fill = ~fresh[8:1] | {8{filled_index}};
  assign left_fill = ~fresh[7:0] | {8{filled_index}};

  // MISS CHECK
  // A late word counts only where its bits will be used while the window is filled.
  logic        armed_index;
  logic [15:0] armed;

  assign fresh_next = block_end ? changed : fresh;
  assign armed_index = ~block_end & (index_q >= 12'(ARM_INDEX - 1));
  assign armed = {~fresh_next[7:0], ~fresh_next[8:1]} | {16{armed_index}};

  // PACKING
  logic        word_complete;
  logic [7:0]  word_addr;
  logic [31:0] word_data;
  logic [39:0] assembling;

  itc_history_pack u_pack (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .decision_q    (decision_q),
    .valid_q       (valid_q),
    .edge_west_in  (edge_west_in),
    .edge_east_in  (edge_east_in),
    .word_complete (word_complete),
    .word_addr     (word_addr),
    .word_data     (word_data),
    .assembling    (assembling)
  );

  // WRITE REGISTERS
  // A completed word is written one edge after its word counter advances. Reads of it are
  // requested from the counters and reach the macro two edges after the write at the
  // earliest, so the extra edge costs the windows no time.
  logic        write_enable_q;
  logic [7:0]  write_addr_q;
  logic [31:0] write_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable_q <= 1'b0;
    end else begin
      write_enable_q <= word_complete;
    end
  end

  // The address and word are clocked only with a completed word.
  logic write_word_clk;

  itc_clock_gate u_write_word_gate (
    .clk         (clk),
    .enable      (word_complete),
    .test_enable (scan_en),
    .gated_clk   (write_word_clk)
  );

  always_ff @(posedge write_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr_q <= '0;
      write_data_q <= '0;
    end else begin
      write_addr_q <= word_addr;
      write_data_q <= word_data;
    end
  end

  // MACRO
  logic        read_enable;
  logic [7:0]  read_addr;
  logic [31:0] macro_data;

  itc_sram_2p_256x32 u_sram (
    .clk          (clk),
    .write_enable (write_enable_q & ~bist_mode_q),
    .write_addr   (write_addr_q),
    .write_data   (write_data_q),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (macro_data),
    .bist_enable  (bist_enable_q),
    .bist_write   (bist_write_q),
    .bist_read    (bist_read_q),
    .bist_addr    (bist_addr_q),
    .bist_data    ({32{bist_data_q}})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_data;
    end
  end

  // CORRELATOR ALIGNMENT
  // Stages 3 to 7 follow the symbol from E+3 to E+7. The shift count includes the
  // canceller's own shift at E+3, and each later consumed symbol adds one.
  logic [7:3] valid_pipe;
  logic [7:3] early_pipe;
  logic [2:0] count_pipe [4:7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      early_pipe <= '0;
      for (int s = 4; s <= 7; s++) begin
        count_pipe[s] <= 3'd1;
      end
    end else begin
      valid_pipe <= {valid_pipe[6:3], read_valid};
      early_pipe <= {early_pipe[6:3], ~filled_index};
      count_pipe[4] <= 3'd1 + {2'd0, read_valid};
      for (int s = 5; s <= 7; s++) begin
        count_pipe[s] <= count_pipe[s-1] + {2'd0, read_valid};
      end
    end
  end

  // WINDOWS
  logic [8*TAPS-1:0] tail_right;
  logic [8*TAPS-1:0] tail_left;
  logic              miss;

  itc_history_windows u_windows (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .consume         (read_valid),
    .block_end       (block_end),
    .idle_init       (idle_init),
    .skew_q          (skew_q),
    .armed           (armed),
    .assembling      (assembling),
    .read_data       (read_data),
    .bist_mode_q     (bist_mode_q),
    .shift_count     (count_pipe[7]),
    .read_enable     (read_enable),
    .read_addr       (read_addr),
    .right_bits      (right_bits),
    .left_bits       (left_bits),
    .corr_right_bits (tail_right),
    .corr_left_bits  (tail_left),
    .miss            (miss)
  );

  // CORRELATOR STAGE
  // Within a block the fresh flags are steady, and a symbol still in flight from the
  // previous block has an index above 128, so the flags can be read at E+8.
  logic clear_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_valid <= 1'b0;
      corr_index <= '1;
      corr_right_bits <= '0;
      corr_left_bits <= '0;
      corr_right_fill <= '0;
      corr_left_fill <= '0;
      clear_q <= 1'b0;
      window_miss <= 1'b0;
    end else begin
      corr_valid <= valid_pipe[7];
      corr_index <= corr_index + {11'd0, valid_pipe[7]};
      corr_right_bits <= tail_right;
      corr_left_bits <= tail_left;
      corr_right_fill <= ~fresh[8:1] | {8{~early_pipe[7]}};
      corr_left_fill <= ~fresh[7:0] | {8{~early_pipe[7]}};
      clear_q <= status_clear;
      window_miss <= (window_miss & ~clear_q) | miss;
    end
  end

endmodule
