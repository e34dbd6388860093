// Update lane above one group: context memory, coefficient step and shadow write.
module itc_lane
  import itc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // TIMEBASE AND CONFIGURATION
  input  logic        sym_valid,
  input  logic [11:0] sym_index,
  input  logic        direction,
  input  logic        adapt,
  input  logic [4:0]  step,
  input  logic [2:0]  couple,
  input  logic        mbist_active,
  input  logic        reset_hold,

  // GROUP
  input  logic        upd_acc_valid,
  input  logic [2:0]  upd_acc_pair,
  input  logic [3:0]  upd_acc_lag,
  input  logic [47:0] upd_acc_data,
  output logic        upd_coef_valid,
  output logic [2:0]  upd_coef_pair,
  output logic [3:0]  upd_coef_lag,
  output logic [1:0]  upd_coef_enable,
  output logic [23:0] upd_coef_data,

  // NEIGHBOR LANES
  input  logic [23:0] east_readout_high,  // hi half of the east group's readout word
  input  logic        east_neighbor,      // low for the easternmost lane
  output logic [11:0] result_high,        // stepped cL, for the east group's word (7, j)
  input  logic [11:0] west_result_high,

  // CONTEXT ACCESS
  input  logic        context_start,
  input  logic        context_write,
  input  logic [7:0]  context_address,
  input  logic [23:0] context_write_data,
  output logic        context_done,
  output logic [23:0] context_read_data,
  input  logic        context_abort,      // drop a register access not yet issued

  // MBIST
  input  logic        bist_enable,
  input  logic        bist_clear,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic        bist_fail
);

  localparam logic [2:0] EDGE_PAIR = 3'd7;
  localparam logic [3:0] LAST_LAG = 4'(TAPS - 1);
  localparam logic [2:0] RELOAD_PERIOD = 3'd6;  // leaves two free edges per word

  // BLOCK ACTION
  logic       block_start;
  logic       reload_pending;
  logic       skip_pending;
  logic       loaded_direction;
  logic       block_step;
  logic       block_reload;
  logic       reload_pending_next;
  logic       skip_pending_next;
  logic       loaded_direction_next;
  logic       block_step_next;
  logic       block_reload_next;

  assign block_start = sym_valid && (sym_index == 12'(DELAY_SYMBOLS));

  always_comb begin
    reload_pending_next = reload_pending;
    skip_pending_next = skip_pending;
    loaded_direction_next = loaded_direction;
    block_step_next = block_step;
    block_reload_next = block_reload;
    if (block_start) begin
      if (reload_pending || direction != loaded_direction) begin
        reload_pending_next = 1'b0;
        skip_pending_next = 1'b1;
        loaded_direction_next = direction;
        block_step_next = 1'b0;
        block_reload_next = 1'b1;
      end else begin
        skip_pending_next = 1'b0;
        block_step_next = adapt & ~skip_pending;
        block_reload_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_pending <= 1'b1;
      skip_pending <= 1'b0;
      loaded_direction <= 1'b0;
      block_step <= 1'b0;
      block_reload <= 1'b0;
    end else begin
      reload_pending <= reload_pending_next;
      skip_pending <= skip_pending_next;
      loaded_direction <= loaded_direction_next;
      block_step <= block_step_next;
      block_reload <= block_reload_next;
    end
  end

  // RELOAD SEQUENCE
  // A reload walks all pairs on its own schedule, the same in every lane, and ignores the readout.
  logic       reload_running;
  logic [2:0] reload_phase;
  logic [2:0] reload_pair;
  logic [3:0] reload_lag;
  logic       reload_issue;

  assign reload_issue = reload_running && reload_phase == 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_running <= 1'b0;
      reload_phase <= '0;
      reload_pair <= '0;
      reload_lag <= '0;
    end else if (block_start) begin
      reload_running <= reload_pending || direction != loaded_direction;
      reload_phase <= '0;
      reload_pair <= '0;
      reload_lag <= '0;
    end else if (reload_running) begin
      reload_phase <= (reload_phase == RELOAD_PERIOD - 3'd1) ? 3'd0 : reload_phase + 3'd1;
      if (reload_issue) begin
        if (reload_lag == LAST_LAG) begin
          reload_lag <= '0;
          reload_pair <= reload_pair + 3'd1;
          if (reload_pair == EDGE_PAIR) begin
            reload_running <= 1'b0;
          end
        end else begin
          reload_lag <= reload_lag + 4'd1;
        end
      end
    end
  end

  // STAGE 0: WORD TAKEN
  // The partner of a pair-7 accumulator lies in the east group, which reads out the same word now.
  logic        take_readout;
  logic        stage0_load;
  logic        stage0_valid;
  logic [2:0]  stage0_pair;
  logic [3:0]  stage0_lag;
  logic [23:0] stage0_right;
  logic [23:0] stage0_left;
  logic        stage0_clk;

  assign take_readout = upd_acc_valid & block_step;
  assign stage0_load = (take_readout | reload_issue) & ~mbist_active;

  itc_clock_gate u_stage0_gate (
    .clk         (clk),
    .enable      (stage0_load),
    .test_enable (scan_en),
    .gated_clk   (stage0_clk)
  );

  always_ff @(posedge stage0_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_pair <= '0;
      stage0_lag <= '0;
      stage0_right <= '0;
      stage0_left <= '0;
    end else begin
      stage0_pair <= take_readout ? upd_acc_pair : reload_pair;
      stage0_lag <= take_readout ? upd_acc_lag : reload_lag;
      stage0_right <= upd_acc_data[23:0];
      stage0_left <= (upd_acc_pair == EDGE_PAIR) ? east_readout_high : upd_acc_data[47:24];
    end
  end

  // STAGE 1: LOW DIFFERENCES
  // The 25-bit differences are split at bit 12 over two stages, and each half keeps the borrow
  // out of its low half in bit 12, since a whole carry chain misses the slow-corner cycle here.
  logic               stage1_valid;
  logic [2:0]         stage1_pair;
  logic [3:0]         stage1_lag;
  logic signed [23:0] stage1_right;
  logic signed [23:0] stage1_left;
  logic [12:0]        low_toward_left;   // borrow and gL - gR, bits 11:0
  logic [12:0]        low_toward_right;  // borrow and gR - gL, bits 11:0
  logic               stage1_clk;

  itc_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (stage0_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_pair <= '0;
      stage1_lag <= '0;
      stage1_right <= '0;
      stage1_left <= '0;
      low_toward_left <= '0;
      low_toward_right <= '0;
    end else begin
      stage1_pair <= stage0_pair;
      stage1_lag <= stage0_lag;
      stage1_right <= stage0_right;
      stage1_left <= stage0_left;
      low_toward_left <= {1'b0, stage0_left[11:0]} - {1'b0, stage0_right[11:0]};
      low_toward_right <= {1'b0, stage0_right[11:0]} - {1'b0, stage0_left[11:0]};
    end
  end

  // STAGE 2: HIGH DIFFERENCES
  // The borrow enters as the low bit of the subtrahend, under a zero on the minuend, so the high
  // half remains a single carry chain.
  logic               stage2_valid;
  logic [2:0]         stage2_pair;
  logic [3:0]         stage2_lag;
  logic signed [23:0] stage2_right;
  logic signed [23:0] stage2_left;
  logic [12:0]        high_toward_left;
  logic [12:0]        high_toward_right;
  logic signed [24:0] toward_left;       // gL - gR
  logic signed [24:0] toward_right;      // gR - gL
  logic               stage2_clk;

  assign high_toward_left = 13'(({stage1_left[23], stage1_left[23:12], 1'b0}
                                - {stage1_right[23], stage1_right[23:12], low_toward_left[12]}) >> 1);
  assign high_toward_right = 13'(({stage1_right[23], stage1_right[23:12], 1'b0}
                                 - {stage1_left[23], stage1_left[23:12], low_toward_right[12]}) >> 1);

  itc_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_pair <= '0;
      stage2_lag <= '0;
      stage2_right <= '0;
      stage2_left <= '0;
      toward_left <= '0;
      toward_right <= '0;
    end else begin
      stage2_pair <= stage1_pair;
      stage2_lag <= stage1_lag;
      stage2_right <= stage1_right;
      stage2_left <= stage1_left;
      toward_left <= {high_toward_left, low_toward_left[11:0]};
      toward_right <= {high_toward_right, low_toward_right[11:0]};
    end
  end

  // STAGE 3: COUPLING SHIFT
  logic               stage3_valid;
  logic [2:0]         stage3_pair;
  logic [3:0]         stage3_lag;
  logic signed [23:0] stage3_right;
  logic signed [23:0] stage3_left;
  logic signed [23:0] pull_right;
  logic signed [23:0] pull_left;
  logic               stage3_clk;

  itc_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  // The pull is at most half the difference, so 24 bits hold it.
  always_ff @(posedge stage3_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_pair <= '0;
      stage3_lag <= '0;
      stage3_right <= '0;
      stage3_left <= '0;
      pull_right <= '0;
      pull_left <= '0;
    end else begin
      stage3_pair <= stage2_pair;
      stage3_lag <= stage2_lag;
      stage3_right <= stage2_right;
      stage3_left <= stage2_left;
      pull_right <= (couple == 3'd0) ? 24'd0 : 24'(toward_left >>> couple);
      pull_left <= (couple == 3'd0) ? 24'd0 : 24'(toward_right >>> couple);
    end
  end

  // STAGE 4: COUPLED GRADIENTS, CONTEXT READ
  logic               stage4_valid;
  logic [2:0]         stage4_pair;
  logic [3:0]         stage4_lag;
  logic signed [23:0] coupled_right;
  logic signed [23:0] coupled_left;
  logic               stage4_clk;

  itc_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_pair <= '0;
      stage4_lag <= '0;
      coupled_right <= '0;
      coupled_left <= '0;
    end else begin
      stage4_pair <= stage3_pair;
      stage4_lag <= stage3_lag;
      coupled_right <= stage3_right + pull_right;
      coupled_left <= stage3_left + pull_left;
    end
  end

  // STAGE 5: STEP SHIFT, CONTEXT DATA REGISTERED
  // An increment beyond 14 bits saturates the 12-bit sum anyway, so it is clamped there.
  logic               stage5_valid;
  logic [2:0]         stage5_pair;
  logic [3:0]         stage5_lag;
  logic signed [13:0] increment_right;
  logic signed [13:0] increment_left;
  logic signed [23:0] shifted_right;
  logic signed [23:0] shifted_left;
  logic signed [13:0] limited_right;
  logic signed [13:0] limited_left;
  logic               stage5_clk;

  assign shifted_right = coupled_right >>> step;
  assign shifted_left = coupled_left >>> step;

  always_comb begin
    if (shifted_right[23:13] != {11{shifted_right[23]}}) begin
      limited_right = {shifted_right[23], {13{~shifted_right[23]}}};
    end else begin
      limited_right = shifted_right[13:0];
    end
    if (shifted_left[23:13] != {11{shifted_left[23]}}) begin
      limited_left = {shifted_left[23], {13{~shifted_left[23]}}};
    end else begin
      limited_left = shifted_left[13:0];
    end
  end

  itc_clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (stage4_valid),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  always_ff @(posedge stage5_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage5_pair <= '0;
      stage5_lag <= '0;
      increment_right <= '0;
      increment_left <= '0;
    end else begin
      stage5_pair <= stage4_pair;
      stage5_lag <= stage4_lag;
      increment_right <= limited_right;
      increment_left <= limited_left;
    end
  end

  // STAGE 6: STEP AND SATURATION
  logic               stage6_valid;
  logic [2:0]         stage6_pair;
  logic [3:0]         stage6_lag;
  logic [23:0]        stage6_result;
  logic [23:0]        result_next;
  logic [31:0]        context_data;     // functional read-data flops of the memory
  logic signed [14:0] sum_right;
  logic signed [14:0] sum_left;
  logic [11:0]        stepped_right;
  logic [11:0]        stepped_left;
  logic               zero_pair;
  logic               stage6_clk;

  assign sum_right = 15'($signed(context_data[11:0])) + 15'(increment_right);
  assign sum_left = 15'($signed(context_data[23:12])) + 15'(increment_left);

  always_comb begin
    if (sum_right[14:11] != {4{sum_right[14]}}) begin
      stepped_right = {sum_right[14], {11{~sum_right[14]}}};
    end else begin
      stepped_right = sum_right[11:0];
    end
    if (sum_left[14:11] != {4{sum_left[14]}}) begin
      stepped_left = {sum_left[14], {11{~sum_left[14]}}};
    end else begin
      stepped_left = sum_left[11:0];
    end
  end

  // Tracks 31 and 32 have no pair, so the easternmost lane writes zero at pair 7.
  assign zero_pair = (stage5_pair == EDGE_PAIR) && !east_neighbor;

  always_comb begin
    if (zero_pair) begin
      result_next = '0;
    end else if (block_reload) begin
      result_next = context_data[23:0];
    end else begin
      result_next = {stepped_left, stepped_right};
    end
  end

  itc_clock_gate u_stage6_gate (
    .clk         (clk),
    .enable      (stage5_valid),
    .test_enable (scan_en),
    .gated_clk   (stage6_clk)
  );

  always_ff @(posedge stage6_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage6_pair <= '0;
      stage6_lag <= '0;
      stage6_result <= '0;
    end else begin
      stage6_pair <= stage5_pair;
      stage6_lag <= stage5_lag;
      stage6_result <= result_next;
    end
  end

  assign result_high = stage6_result[23:12];

  // STAGE VALIDS
  logic [6:0] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:0], stage0_load};
    end
  end

  assign stage0_valid = stage_valid[0];
  assign stage1_valid = stage_valid[1];
  assign stage2_valid = stage_valid[2];
  assign stage3_valid = stage_valid[3];
  assign stage4_valid = stage_valid[4];
  assign stage5_valid = stage_valid[5];
  assign stage6_valid = stage_valid[6];

  // SHADOW WRITE
  // Word (7, j) takes its hi half from the west lane, so both halves go in one write.
  logic upd_coef_clk;

  assign upd_coef_enable = 2'b11;

  itc_clock_gate u_upd_coef_gate (
    .clk         (clk),
    .enable      (stage6_valid),
    .test_enable (scan_en),
    .gated_clk   (upd_coef_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_coef_valid <= 1'b0;
    end else begin
      upd_coef_valid <= stage6_valid;
    end
  end

  always_ff @(posedge upd_coef_clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_coef_pair <= '0;
      upd_coef_lag <= '0;
      upd_coef_data <= '0;
    end else begin
      upd_coef_pair <= stage6_pair;
      upd_coef_lag <= stage6_lag;
      if (stage6_pair == EDGE_PAIR) begin
        upd_coef_data <= {west_result_high, stage6_result[11:0]};
      end else begin
        upd_coef_data <= stage6_result;
      end
    end
  end

  // CONTEXT MEMORY PORT
  // A register access takes the memory only while no word is between its read and its write-back.
  logic        access_pending;
  logic        access_pending_next;
  logic        access_issue;      // register access on the memory pins now
  logic        access_issue_next;
  logic        access_issued;
  logic        lane_busy_next;
  logic        lane_read_next;
  logic        lane_write_next;
  logic        enable_next;
  logic        write_next;
  logic [7:0]  address_next;
  logic [31:0] write_data_next;
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [31:0] memory_write_data;
  logic [31:0] memory_read_data;
  logic        read_issued;
  logic        access_stop;

  // Next cycle's access, from the present state and the next state of the block action
  assign lane_busy_next = stage2_valid | stage3_valid | stage4_valid | stage5_valid;
  assign lane_read_next = stage2_valid;
  assign lane_write_next = stage5_valid & block_step_next;
  // The register file's abort stops a register access as MBIST does, in the register-access
  // terms alone. The readout's loads and the write-backs still see MBIST only.
  assign access_stop = mbist_active | context_abort;
  assign access_pending_next = context_start | (access_pending & ~access_issue & ~access_stop);
  assign access_issue_next = access_pending_next & ~lane_busy_next & ~access_stop;
  assign enable_next = (lane_read_next | lane_write_next | access_issue_next) & ~mbist_active & ~reset_hold;
  assign write_next = lane_write_next | (access_issue_next & context_write);
  assign write_data_next = lane_write_next ? {8'd0, result_next} : {8'd0, context_write_data};

  always_comb begin
    if (lane_write_next) begin
      address_next = {loaded_direction_next, stage5_pair, stage5_lag};
    end else if (lane_read_next) begin
      address_next = {loaded_direction_next, stage2_pair, stage2_lag};
    end else begin
      address_next = context_address;
    end
  end

  // Done follows the access by two edges, when its read data stand in the read-data flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      access_issue <= 1'b0;
      access_issued <= 1'b0;
      context_done <= 1'b0;
      read_issued <= 1'b0;
    end else begin
      access_pending <= access_pending_next;
      access_issue <= access_issue_next;
      access_issued <= access_issue | (access_pending & access_stop);
      context_done <= access_issued;
      read_issued <= memory_enable & ~memory_write;
    end
  end

  // MEMORY PIN FLOPS
  // These flops have no reset, so a core reset cannot move the pins part way through a write.
  // The core reset asserts just after a clock edge, and reset_hold, a flop beside it, holds the
  // enable low at the next edge, while the terms that the reset clears settle. A write in
  // progress is therefore complete, and no other write follows it.
  always_ff @(posedge clk) begin
    memory_enable <= enable_next;
    memory_write <= write_next;
    memory_address <= address_next;
    memory_write_data <= write_data_next;
  end

  assign context_read_data = context_data[23:0];

  // MBIST PINS
  // These flops sit where the groups have theirs, so every macro sees an operation in the same cycle.
  logic bist_enable_pin;
  logic bist_write_pin;
  logic bist_read_pin;
  logic [7:0] bist_addr_pin;
  logic bist_data_pin;
  logic bist_clear_pin;
  logic [1:0] compare_read;
  logic [1:0] compare_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable_pin <= 1'b0;
      bist_write_pin <= 1'b0;
      bist_read_pin <= 1'b0;
      bist_addr_pin <= '0;
      bist_data_pin <= 1'b0;
      bist_clear_pin <= 1'b0;
      compare_read <= '0;
      compare_data <= '0;
    end else begin
      bist_enable_pin <= bist_enable;
      bist_write_pin <= bist_write;
      bist_read_pin <= bist_read;
      bist_addr_pin <= bist_addr;
      bist_data_pin <= bist_data;
      bist_clear_pin <= bist_clear;
      compare_read <= {compare_read[0], bist_read_pin};
      compare_data <= {compare_data[0], bist_data_pin};
    end
  end

  itc_sram_1p_256x32 u_context (
    .clk         (clk),
    .enable      (memory_enable),
    .write       (memory_write),
    .addr        (memory_address),
    .write_data  (memory_write_data),
    .read_data   (memory_read_data),
    .bist_enable (bist_enable_pin),
    .bist_write  (bist_write_pin),
    .bist_read   (bist_read_pin),
    .bist_addr   (bist_addr_pin),
    .bist_data   ({32{bist_data_pin}})
  );

  // READ DATA AND COMPARE
  // Nothing follows the macro output but this register, because its access time fills most of the cycle.
  logic context_data_clk;

  itc_clock_gate u_context_data_gate (
    .clk         (clk),
    .enable      (read_issued | compare_read[0]),
    .test_enable (scan_en),
    .gated_clk   (context_data_clk)
  );

  always_ff @(posedge context_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      context_data <= '0;
    end else begin
      context_data <= memory_read_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear_pin) begin
      bist_fail <= 1'b0;
    end else if (compare_read[1] && context_data != {32{compare_data[1]}}) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
