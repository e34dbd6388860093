// Accumulator rotation and readout of one group.
module itc_accumulator
  import itc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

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

  typedef logic signed [ACC_BITS-1:0] acc_t;

  // SCHEDULE
  // Every slot of a frame is decoded from a constant table: periodic free
  // slots first, then reads and writes of word pairs, then free slots.
  function automatic logic [9:0] slot_entry(input int slot);
    int op;
    if (slot % SLOT_PERIOD == SLOT_PERIOD - 1) begin
      return 10'b1_0_0_0000000;
    end
    op = slot - slot / SLOT_PERIOD;
    if (op >= 2 * WORDS) begin
      return 10'b1_0_0_0000000;
    end
    return {1'b0, 1'b1, 1'(op % 4 >= 2), 7'(2 * (op / 4) + op % 2)};
  endfunction

  logic [9:0] schedule [256];

  for (genvar s = 0; s < 256; s++) begin : g_slot
    assign schedule[s] = slot_entry(s);
  end

  logic       slot_free;
  logic       slot_op;
  logic       slot_write;
  logic [6:0] slot_word;
  logic       first_frame;
  logic       block_end;

  assign {slot_free, slot_op, slot_write, slot_word} = schedule[corr_index[7:0]];
  assign first_frame = corr_index[11:8] == 4'd0;
  assign block_end = corr_index == 12'hfff;

  // BLOCK PARITY
  logic bank_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_q <= 1'b0;
    end else if (corr_valid && block_end) begin
      bank_q <= ~bank_q;
    end
  end

  // READOUT ORDER
  logic       out_last_q;
  logic       out_done_q;
  logic [6:0] out_word_q;
  logic [2:0] out_pair_q;
  logic [3:0] out_lag_q;
  logic [3:0] out_wait_q;
  logic       out_read;

  // Where the rotation leaves a run of free slots at the end of a frame
  // (TAPS 9 to 11 and 13), every second free slot would come two symbols
  // apart. The wait count keeps the readout words 2P symbols apart there too.
  assign out_read = slot_free & ~out_last_q & ~out_done_q & (out_wait_q == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_last_q <= 1'b0;
      out_done_q <= 1'b0;
      out_word_q <= '0;
      out_pair_q <= '0;
      out_lag_q  <= '0;
      out_wait_q <= '0;
    end else if (corr_valid && block_end) begin
      out_wait_q <= '0;
      out_last_q <= 1'b0;
      out_done_q <= 1'b0;
      out_word_q <= '0;
      out_pair_q <= '0;
      out_lag_q  <= '0;
    end else if (corr_valid) begin
      if (out_read) begin
        out_wait_q <= 4'(2 * SLOT_PERIOD - 1);
      end else if (out_wait_q != '0) begin
        out_wait_q <= 4'(out_wait_q - 4'd1);
      end
      if (slot_free) begin
        out_last_q <= out_read;
      end
      if (out_read) begin
        out_word_q <= 7'(out_word_q + 7'd1);
        out_done_q <= out_word_q == 7'(WORDS - 1);
        if (out_lag_q == 4'(TAPS - 1)) begin
          out_lag_q  <= '0;
          out_pair_q <= 3'(out_pair_q + 3'd1);
        end else begin
          out_lag_q <= 4'(out_lag_q + 4'd1);
        end
      end
    end
  end

  // OPERATION REGISTERS
  // The macro operation of a symbol is issued in the cycle after the symbol
  // reaches the correlator, together with the take of its partial sums.
  logic       macro_enable_q;
  logic       macro_write_q;
  logic [7:0] macro_addr_q;
  logic       rotation_read_b;
  logic       out_read_b;
  logic [2:0] out_pair_b;
  logic [3:0] out_lag_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_valid      <= 1'b0;
      take_word       <= '0;
      macro_enable_q  <= 1'b0;
      macro_write_q   <= 1'b0;
      macro_addr_q    <= '0;
      rotation_read_b <= 1'b0;
      out_read_b      <= 1'b0;
      out_pair_b      <= '0;
      out_lag_b       <= '0;
    end else begin
      take_valid      <= corr_valid & slot_op & ~slot_write;
      take_word       <= slot_word;
      macro_enable_q  <= corr_valid & ((slot_op & (slot_write | ~first_frame)) | out_read);
      macro_write_q   <= slot_op & slot_write;
      macro_addr_q    <= out_read ? {~bank_q, out_word_q} : {bank_q, slot_word};
      rotation_read_b <= corr_valid & slot_op & ~slot_write & ~first_frame;
      out_read_b      <= corr_valid & out_read;
      out_pair_b      <= out_pair_q;
      out_lag_b       <= out_lag_q;
    end
  end

  // HELD SUMS
  logic              take_c;
  logic              take_odd_c;
  logic [2*PARTIAL_BITS-1:0] held_q [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_c     <= 1'b0;
      take_odd_c <= 1'b0;
    end else begin
      take_c     <= take_valid;
      take_odd_c <= take_word[0];
    end
  end

  // Each held word has its own clock gate, open in the cycle that takes it.
  for (genvar h = 0; h < 2; h++) begin : g_held
    logic held_clk;

    itc_clock_gate u_held_gate (
      .clk         (clk),
      .enable      (take_c & (take_odd_c == 1'(h))),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk or negedge rst_n) begin
      if (!rst_n) begin
        held_q[h] <= '0;
      end else begin
        held_q[h] <= take_sum;
      end
    end
  end

  // READ PIPELINE
  logic       read_issued;
  logic       read_c;
  logic       rotation_read_c;
  logic       rotation_odd_c;
  logic       out_read_c;
  logic [2:0] out_pair_c;
  logic [3:0] out_lag_c;
  logic       rotation_read_d;
  logic       rotation_odd_d;
  logic       out_read_d;
  logic [2:0] out_pair_d;
  logic [3:0] out_lag_d;
  logic       macro_enable;
  logic [47:0] macro_read_data;

  assign macro_enable = macro_enable_q & ~bist_mode_q;
  assign read_issued = (macro_enable & ~macro_write_q) | bist_read_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_c          <= 1'b0;
      rotation_read_c <= 1'b0;
      rotation_odd_c  <= 1'b0;
      out_read_c      <= 1'b0;
      out_pair_c      <= '0;
      out_lag_c       <= '0;
      rotation_read_d <= 1'b0;
      rotation_odd_d  <= 1'b0;
      out_read_d      <= 1'b0;
      out_pair_d      <= '0;
      out_lag_d       <= '0;
    end else begin
      read_c          <= read_issued;
      rotation_read_c <= rotation_read_b & ~bist_mode_q;
      rotation_odd_c  <= macro_addr_q[0];
      out_read_c      <= out_read_b & ~bist_mode_q;
      out_pair_c      <= out_pair_b;
      out_lag_c       <= out_lag_b;
      rotation_read_d <= rotation_read_c;
      rotation_odd_d  <= rotation_odd_c;
      out_read_d      <= out_read_c;
      out_pair_d      <= out_pair_c;
      out_lag_d       <= out_lag_c;
    end
  end

  // The read-data flops load in every cycle after a read by the rotation, the readout or
  // the BIST compare (read_c covers all three).
  logic read_clk;

  itc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_c),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_read_data <= '0;
    end else begin
      acc_read_data <= macro_read_data;
    end
  end

  // SUMS
  // The write word is registered beside the macro a cycle ahead of its write. To make room,
  // the low bits of each held sum are added as the read word enters its sum register, and the
  // high bits and the saturation follow it. The sum register loads four cycles after the read,
  // in time only where every operation slot is followed by a free one (P = 2, TAPS 4 to 8).
  if (SLOT_PERIOD != 2) begin : g_slot_period
    $error("itc_accumulator: the write word is registered a cycle early, which needs SLOT_PERIOD 2, not %0d", SLOT_PERIOD);
  end

  localparam int HIGH_BITS = ACC_BITS - PARTIAL_BITS;
  localparam int PART_BITS = ACC_BITS + 1;    // base bits above the held sum, carry, low sum

  typedef logic [PART_BITS-1:0] part_t;

  function automatic part_t add_low(input logic [ACC_BITS-1:0] base_half, input logic [PARTIAL_BITS-1:0] held_half);
    return {base_half[ACC_BITS-1:PARTIAL_BITS], {1'b0, base_half[PARTIAL_BITS-1:0]} + {1'b0, held_half}};
  endfunction

  // The held sum's sign extension counts as -1 in the high bits.
  function automatic acc_t add_high(input part_t part, input logic held_negative);
    logic [HIGH_BITS:0] high;
    logic [ACC_BITS:0]  total;
    high = {part[PART_BITS-1], part[PART_BITS-1:PARTIAL_BITS+1]} + (HIGH_BITS + 1)'(part[PARTIAL_BITS])
         - (HIGH_BITS + 1)'(held_negative);
    total = {high, part[PARTIAL_BITS-1:0]};
    if (total[ACC_BITS] != total[ACC_BITS-1]) begin
      return total[ACC_BITS] ? {1'b1, {(ACC_BITS - 1){1'b0}}} : {1'b0, {(ACC_BITS - 1){1'b1}}};
    end
    return total[ACC_BITS-1:0];
  endfunction

  part_t       sum_q [2][2];    // [parity][half]
  logic [47:0] summed [2];
  logic [47:0] cleared [2];

  // The blocks keep the name of the base words that they held before, which the activity
  // checks use.
  for (genvar b = 0; b < 2; b++) begin : g_base
    logic base_clk;

    itc_clock_gate u_base_gate (
      .clk         (clk),
      .enable      (rotation_read_d & (rotation_odd_d == 1'(b))),
      .test_enable (scan_en),
      .gated_clk   (base_clk)
    );

    for (genvar h = 0; h < 2; h++) begin : g_half
      always_ff @(posedge base_clk or negedge rst_n) begin
        if (!rst_n) begin
          sum_q[b][h] <= '0;
        end else begin
          sum_q[b][h] <= add_low(acc_read_data[ACC_BITS*h +: ACC_BITS], held_q[b][PARTIAL_BITS*h +: PARTIAL_BITS]);
        end
      end

      assign summed[b][ACC_BITS*h +: ACC_BITS] = add_high(sum_q[b][h], held_q[b][PARTIAL_BITS*h+PARTIAL_BITS-1]);
      assign cleared[b][ACC_BITS*h +: ACC_BITS] = ACC_BITS'(signed'(held_q[b][PARTIAL_BITS*h +: PARTIAL_BITS]));
    end
  end

  // WRITE WORD
  // In a block's first frame the word is the held sums alone. The register is clocked only
  // ahead of a write.
  logic [47:0] write_data_q;
  logic        write_data_clk;

  itc_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (corr_valid & slot_op & slot_write),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data_q <= '0;
    end else begin
      write_data_q <= first_frame ? cleared[slot_word[0]] : summed[slot_word[0]];
    end
  end

  // MACRO
  itc_sram_1p_256x48 u_macro (
    .clk         (clk),
    .enable      (macro_enable),
    .write       (macro_write_q),
    .addr        (macro_addr_q),
    .write_data  (write_data_q),
    .read_data   (macro_read_data),
    .bist_enable (bist_enable_q),
    .bist_write  (bist_write_q),
    .bist_read   (bist_read_q),
    .bist_addr   (bist_addr_q),
    .bist_data   ({48{bist_data_q}})
  );

  // READOUT PORT
  logic out_clk;

  itc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_read_d),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_acc_valid <= 1'b0;
    end else begin
      upd_acc_valid <= out_read_d;
    end
  end

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_acc_pair  <= '0;
      upd_acc_lag   <= '0;
      upd_acc_data  <= '0;
    end else begin
      upd_acc_pair <= out_pair_d;
      upd_acc_lag  <= out_lag_d;
      upd_acc_data <= acc_read_data;
    end
  end

endmodule
