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
  output logic [23:0] readout_high,       // accumulator hi of the word in stage 0
  input  logic [23:0] east_readout_high,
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

  assign block_start = sym_valid && (sym_index == 12'(DELAY_SYMBOLS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_pending <= 1'b1;
      skip_pending <= 1'b0;
      loaded_direction <= 1'b0;
      block_step <= 1'b0;
      block_reload <= 1'b0;
    end else if (block_start) begin
      if (reload_pending || direction != loaded_direction) begin
        reload_pending <= 1'b0;
        skip_pending <= 1'b1;
        loaded_direction <= direction;
        block_step <= 1'b0;
        block_reload <= 1'b1;
      end else begin
        skip_pending <= 1'b0;
        block_step <= adapt & ~skip_pending;
        block_reload <= 1'b0;
      end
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
  logic        take_readout;
  logic        stage0_load;
  logic        stage0_valid;
  logic [2:0]  stage0_pair;
  logic [3:0]  stage0_lag;
  logic [23:0] stage0_low;
  logic [23:0] stage0_high;
  logic        stage0_clk;

  assign take_readout = upd_acc_valid & block_step;
  assign stage0_load = (take_readout | reload_issue) & ~mbist_active;
  assign readout_high = stage0_high;

  itc_clock_gate u_stage0_gate (
    .clk         (clk),
    .enable      (stage0_load),
    .test_enable (scan_en),
    .gated_clk   (stage0_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
    end else begin
      stage0_valid <= stage0_load;
    end
  end

  always_ff @(posedge stage0_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_pair <= '0;
      stage0_lag <= '0;
      stage0_low <= '0;
      stage0_high <= '0;
    end else begin
      stage0_pair <= take_readout ? upd_acc_pair : reload_pair;
      stage0_lag <= take_readout ? upd_acc_lag : reload_lag;
      stage0_low <= upd_acc_data[23:0];
      stage0_high <= upd_acc_data[47:24];
    end
  end

  // STAGE 1: CONTEXT READ, GRADIENT DIFFERENCES
  logic               stage1_valid;
  logic [2:0]         stage1_pair;
  logic [3:0]         stage1_lag;
  logic signed [23:0] gradient_right;
  logic signed [23:0] gradient_left;
  logic signed [24:0] toward_left;       // gL - gR
  logic signed [24:0] toward_right;      // gR - gL
  logic signed [23:0] partner_left;
  logic               stage1_clk;

  assign partner_left = (stage0_pair == EDGE_PAIR) ? east_readout_high : stage0_high;

  itc_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (stage0_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= stage0_valid;
    end
  end

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_pair <= '0;
      stage1_lag <= '0;
      gradient_right <= '0;
      gradient_left <= '0;
      toward_left <= '0;
      toward_right <= '0;
    end else begin
      stage1_pair <= stage0_pair;
      stage1_lag <= stage0_lag;
      gradient_right <= stage0_low;
      gradient_left <= partner_left;
      toward_left <= {partner_left[23], partner_left} - {stage0_low[23], stage0_low};
      toward_right <= {stage0_low[23], stage0_low} - {partner_left[23], partner_left};
    end
  end

  // STAGE 2: COUPLING, CONTEXT DATA REGISTERED
  logic               stage2_valid;
  logic [2:0]         stage2_pair;
  logic [3:0]         stage2_lag;
  logic signed [23:0] coupled_right;
  logic signed [23:0] coupled_left;
  logic signed [23:0] pulled_right;
  logic signed [23:0] pulled_left;
  logic               stage2_clk;

  // The coupled value lies between the two gradients, so 24 bits hold it.
  assign pulled_right = gradient_right + 24'(toward_left >>> couple);
  assign pulled_left = gradient_left + 24'(toward_right >>> couple);

  itc_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_pair <= '0;
      stage2_lag <= '0;
      coupled_right <= '0;
      coupled_left <= '0;
    end else begin
      stage2_pair <= stage1_pair;
      stage2_lag <= stage1_lag;
      coupled_right <= (couple == 3'd0) ? gradient_right : pulled_right;
      coupled_left <= (couple == 3'd0) ? gradient_left : pulled_left;
    end
  end

  // STAGE 3: STEP AND SATURATION
  logic               stage3_valid;
  logic [2:0]         stage3_pair;
  logic [3:0]         stage3_lag;
  logic [23:0]        stage3_result;
  logic [31:0]        context_data;     // functional read-data flops of the memory
  logic signed [11:0] old_right;
  logic signed [11:0] old_left;
  logic signed [23:0] increment_right;
  logic signed [23:0] increment_left;
  logic signed [24:0] sum_right;
  logic signed [24:0] sum_left;
  logic [11:0]        stepped_right;
  logic [11:0]        stepped_left;
  logic               zero_pair;
  logic               stage3_clk;

  assign old_right = context_data[11:0];
  assign old_left = context_data[23:12];
  assign increment_right = coupled_right >>> step;
  assign increment_left = coupled_left >>> step;
  assign sum_right = 25'(old_right) + 25'(increment_right);
  assign sum_left = 25'(old_left) + 25'(increment_left);

  always_comb begin
    if (sum_right[24:11] != {14{sum_right[24]}}) begin
      stepped_right = {sum_right[24], {11{~sum_right[24]}}};
    end else begin
      stepped_right = sum_right[11:0];
    end
    if (sum_left[24:11] != {14{sum_left[24]}}) begin
      stepped_left = {sum_left[24], {11{~sum_left[24]}}};
    end else begin
      stepped_left = sum_left[11:0];
    end
  end

  // Tracks 31 and 32 have no pair, so the easternmost lane writes zero at pair 7.
  assign zero_pair = (stage2_pair == EDGE_PAIR) && !east_neighbor;

  itc_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge stage3_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_pair <= '0;
      stage3_lag <= '0;
      stage3_result <= '0;
    end else begin
      stage3_pair <= stage2_pair;
      stage3_lag <= stage2_lag;
      if (zero_pair) begin
        stage3_result <= '0;
      end else if (block_reload) begin
        stage3_result <= context_data[23:0];
      end else begin
        stage3_result <= {stepped_left, stepped_right};
      end
    end
  end

  assign result_high = stage3_result[23:12];

  // SHADOW WRITE
  // Word (7, j) takes its hi half from the west lane, so both halves go in one write.
  logic upd_coef_clk;

  assign upd_coef_enable = 2'b11;

  itc_clock_gate u_upd_coef_gate (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (scan_en),
    .gated_clk   (upd_coef_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_coef_valid <= 1'b0;
    end else begin
      upd_coef_valid <= stage3_valid;
    end
  end

  always_ff @(posedge upd_coef_clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_coef_pair <= '0;
      upd_coef_lag <= '0;
      upd_coef_data <= '0;
    end else begin
      upd_coef_pair <= stage3_pair;
      upd_coef_lag <= stage3_lag;
      if (stage3_pair == EDGE_PAIR) begin
        upd_coef_data <= {west_result_high, stage3_result[11:0]};
      end else begin
        upd_coef_data <= stage3_result;
      end
    end
  end

  // CONTEXT MEMORY PORT
  // A register access takes the memory only while no word is between its read and its write-back.
  logic        access_pending;
  logic        lane_busy;
  logic        lane_read;
  logic        lane_write;
  logic        access_issue;
  logic        access_issued;
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [31:0] memory_write_data;
  logic [31:0] memory_read_data;
  logic        read_issued;

  assign lane_busy = stage0_valid | stage1_valid | stage2_valid | stage3_valid;
  assign lane_read = stage0_valid;
  assign lane_write = stage3_valid & block_step;
  assign access_issue = access_pending & ~lane_busy & ~mbist_active;
  assign memory_enable = (lane_read | lane_write | access_issue) & ~mbist_active;
  assign memory_write = lane_write | (access_issue & context_write);

  always_comb begin
    if (lane_write) begin
      memory_address = {loaded_direction, stage3_pair, stage3_lag};
      memory_write_data = {8'd0, stage3_result};
    end else if (lane_read) begin
      memory_address = {loaded_direction, stage0_pair, stage0_lag};
      memory_write_data = {8'd0, context_write_data};
    end else begin
      memory_address = context_address;
      memory_write_data = {8'd0, context_write_data};
    end
  end

  // Done follows the access by two edges, when its read data stand in the read-data flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      access_issued <= 1'b0;
      context_done <= 1'b0;
      read_issued <= 1'b0;
    end else begin
      if (context_start) begin
        access_pending <= 1'b1;
      end else if (access_issue || mbist_active) begin
        access_pending <= 1'b0;
      end
      access_issued <= access_issue | (access_pending & mbist_active);
      context_done <= access_issued;
      read_issued <= memory_enable & ~memory_write;
    end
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
