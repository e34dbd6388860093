// Error forming and partial sums of the correlator.
module itc_correlator
  import itc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // SYMBOL AT THE CORRELATOR
  input  logic                      corr_valid,
  input  logic [11:0]               corr_index,
  input  logic [79:0]               corr_sample,
  input  logic [7:0]                corr_tentative,
  input  logic [8*TAPS-1:0]         corr_right_bits,
  input  logic [8*TAPS-1:0]         corr_left_bits,
  input  logic [7:0]                corr_right_fill,
  input  logic [7:0]                corr_left_fill,

  // GROUP PORTS
  input  logic [7:0]                det_decision,
  input  logic                      det_decision_valid,
  input  logic [29:0]               cfg_target,
  input  logic                      cfg_error_source,
  input  logic                      status_clear,
  output logic                      decision_missing,

  // ACCUMULATOR
  input  logic                      take_valid,          // word take_word is read at the symbol one cycle behind corr_*
  input  logic [6:0]                take_word,
  output logic [2*PARTIAL_BITS-1:0] take_sum             // {hi, lo} taken, valid two cycles after take_valid
);

  localparam int SUM_BITS = TARGET_BITS + 3;

  typedef logic signed [SUM_BITS-1:0] sum_t;
  typedef logic signed [PARTIAL_BITS-1:0] partial_t;

  // DECISION PORT
  logic [7:0] decision_port_q;
  logic [7:0] decision_q;
  logic       decision_valid_q;
  logic       clear_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_port_q  <= '0;
      decision_q       <= '0;
      decision_valid_q <= 1'b0;
      clear_q          <= 1'b0;
    end else begin
      decision_port_q  <= det_decision;
      decision_q       <= decision_port_q;
      decision_valid_q <= det_decision_valid;
      clear_q          <= status_clear;
    end
  end

  // CONFIGURATION
  // The target and source are taken with the last symbol of a block, so that the
  // history term prepared for the next symbol already uses the new taps.
  logic        started_q;
  logic [29:0] target_port_q;                 // band input, registered on entry
  logic        source_port_q;
  logic [29:0] target_q;
  logic        source_q;
  logic        load_config;
  logic [29:0] target_next;
  logic        source_next;

  assign load_config = !started_q || (corr_valid && corr_index == 12'hfff);
  assign target_next = load_config ? target_port_q : target_q;
  assign source_next = load_config ? source_port_q : source_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_q <= 1'b0;
      source_port_q <= 1'b0;
    end else begin
      started_q <= started_q | corr_valid;
      source_port_q <= cfg_error_source;
    end
  end

  // The target changes only on a register write, so its port flops are clocked only when the
  // port differs from them.
  logic target_port_clk;

  itc_clock_gate u_target_port_gate (
    .clk         (clk),
    .enable      (cfg_target != target_port_q),
    .test_enable (scan_en),
    .gated_clk   (target_port_clk)
  );

  always_ff @(posedge target_port_clk or negedge rst_n) begin
    if (!rst_n) begin
      target_port_q <= '0;
    end else begin
      target_port_q <= cfg_target;
    end
  end

  // The taps in use change only where the configuration is loaded.
  logic config_clk;

  itc_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (load_config),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      target_q  <= '0;
      source_q  <= 1'b0;
    end else begin
      target_q  <= target_port_q;
      source_q  <= source_port_q;
    end
  end

  // DECISION HISTORY
  logic       accumulate;
  logic [7:0] decision_now;
  logic [7:0] history_now;
  logic [7:0] previous_q;
  logic [7:0] older_q;
  logic [7:0] previous_next;
  logic [7:0] older_next;

  assign accumulate = source_q | decision_valid_q;
  assign decision_now = source_q ? corr_tentative : decision_q;
  assign history_now = source_q ? corr_tentative : (decision_q & {8{decision_valid_q}});
  assign previous_next = corr_valid ? history_now : previous_q;
  assign older_next = corr_valid ? previous_q : older_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_q <= '0;
      older_q    <= '0;
    end else if (corr_valid) begin
      previous_q <= previous_next;
      older_q    <= older_next;
    end
  end

  // STICKY MISSING DECISION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_missing <= 1'b0;
    end else begin
      decision_missing <= (decision_missing & ~clear_q) | (corr_valid & ~accumulate);
    end
  end

  // ERROR
  // history_q holds -(T1 d[n-1] + T2 d[n-2]) for the next symbol, formed one cycle ahead.
  sum_t       history_q [8];
  logic [7:0] error_a [8];

  function automatic sum_t signed_tap(input logic [TARGET_BITS-1:0] tap, input logic negate);
    sum_t value;
    value = sum_t'(signed'(tap));
    return negate ? -value : value;
  endfunction

  for (genvar k = 0; k < 8; k++) begin : g_error
    sum_t history_next;
    sum_t difference;

    assign history_next = signed_tap(target_next[19:10], previous_next[k])
                        + signed_tap(target_next[29:20], older_next[k]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        history_q[k] <= '0;
      end else begin
        history_q[k] <= history_next;
      end
    end

    assign difference = sum_t'(signed'(corr_sample[SAMPLE_BITS*k +: SAMPLE_BITS]))
                      + history_q[k]
                      + signed_tap(target_q[9:0], decision_now[k]);

    always_comb begin
      if (difference > sum_t'(127)) begin
        error_a[k] = 8'h7f;
      end else if (difference < sum_t'(-128)) begin
        error_a[k] = 8'h80;
      end else begin
        error_a[k] = difference[7:0];
      end
    end
  end

  // SYMBOL REGISTERS
  logic              stage_clk;
  logic              valid_b;
  logic              accumulate_b;
  logic [7:0]        error_b [8];
  logic [8*TAPS-1:0] right_b;
  logic [8*TAPS-1:0] left_b;
  logic [7:0]        right_fill_b;
  logic [7:0]        left_fill_b;

  itc_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (corr_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_b <= 1'b0;
    end else begin
      valid_b <= corr_valid;
    end
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_b <= 1'b0;
      error_b      <= '{default: '0};
      right_b      <= '0;
      left_b       <= '0;
      right_fill_b <= '0;
      left_fill_b  <= '0;
    end else begin
      accumulate_b <= accumulate;
      error_b      <= error_a;
      right_b      <= corr_right_bits;
      left_b       <= corr_left_bits;
      right_fill_b <= corr_right_fill;
      left_fill_b  <= corr_left_fill;
    end
  end

  // PARTIAL SUMS
  // A word read at this symbol takes its sums with this symbol's step added
  // (see the take registers below) and restarts from zero.
  partial_t right_sum [8*TAPS];
  partial_t left_sum [8*TAPS];

  for (genvar k = 0; k < 8; k++) begin : g_track
    logic     right_add;
    logic     left_add;
    logic     right_clk;
    logic     left_clk;
    partial_t error_ext;
    logic [TAPS-1:0] right_clear;
    logic [TAPS-1:0] left_clear;

    assign right_add = valid_b & accumulate_b & right_fill_b[k];
    assign left_add = valid_b & accumulate_b & left_fill_b[k];
    assign error_ext = partial_t'(signed'(error_b[k]));

    for (genvar j = 0; j < TAPS; j++) begin : g_clear
      assign right_clear[j] = take_valid && take_word == 7'(k * TAPS + j);
      assign left_clear[j] = take_valid && take_word == 7'(((k + 7) % 8) * TAPS + TAPS - 1 - j);
    end

    itc_clock_gate u_right_gate (
      .clk         (clk),
      .enable      (right_add | (|right_clear)),
      .test_enable (scan_en),
      .gated_clk   (right_clk)
    );

    itc_clock_gate u_left_gate (
      .clk         (clk),
      .enable      (left_add | (|left_clear)),
      .test_enable (scan_en),
      .gated_clk   (left_clk)
    );

    for (genvar j = 0; j < TAPS; j++) begin : g_lag
      localparam int INDEX = k * TAPS + j;

      partial_t right_step;
      partial_t left_step;
      partial_t right_q;
      partial_t left_q;

      assign right_step = right_add ? (right_b[INDEX] ? error_ext : -error_ext) : '0;
      assign left_step = left_add ? (left_b[INDEX] ? error_ext : -error_ext) : '0;

      always_ff @(posedge right_clk or negedge rst_n) begin
        if (!rst_n) begin
          right_q <= '0;
        end else if (right_clear[j]) begin
          right_q <= '0;
        end else begin
          right_q <= right_q + right_step;
        end
      end

      assign right_sum[INDEX] = right_q;

      always_ff @(posedge left_clk or negedge rst_n) begin
        if (!rst_n) begin
          left_q <= '0;
        end else if (left_clear[j]) begin
          left_q <= '0;
        end else begin
          left_q <= left_q + left_step;
        end
      end

      assign left_sum[INDEX] = left_q;
    end
  end

  // WORD VIEW
  // Word (k, j) pairs right lag j of track k with left lag TAPS-1-j of track k+1.
  partial_t   word_low_sum [128];
  partial_t   word_high_sum [128];
  logic       word_low_bit [128];
  logic       word_high_bit [128];
  logic [2:0] word_track [128];

  for (genvar k = 0; k < 8; k++) begin : g_word_track
    for (genvar j = 0; j < TAPS; j++) begin : g_word_lag
      localparam int WORD = k * TAPS + j;
      localparam int PARTNER = ((k + 1) % 8) * TAPS + TAPS - 1 - j;

      assign word_low_sum[WORD] = right_sum[WORD];
      assign word_high_sum[WORD] = left_sum[PARTNER];
      assign word_low_bit[WORD] = right_b[WORD];
      assign word_high_bit[WORD] = left_b[PARTNER];
      assign word_track[WORD] = 3'(k);
    end
  end

  // Words past the bank are never taken. Tie them off to keep the selects defined.
  for (genvar w = 8 * TAPS; w < 128; w++) begin : g_unused_word
    assign word_low_sum[w] = '0;
    assign word_high_sum[w] = '0;
    assign word_low_bit[w] = 1'b0;
    assign word_high_bit[w] = 1'b0;
    assign word_track[w] = '0;
  end

  // TAKE REGISTERS
  logic       take_clk;
  logic [2:0] low_track;
  logic [2:0] high_track;
  partial_t   low_sum_c;
  partial_t   high_sum_c;
  logic [7:0] low_error_c;
  logic [7:0] high_error_c;
  logic       low_bit_c;
  logic       high_bit_c;
  logic       low_add_c;
  logic       high_add_c;

  assign low_track = word_track[take_word];
  assign high_track = 3'(low_track + 3'd1);

  itc_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (take_valid),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_sum_c    <= '0;
      high_sum_c   <= '0;
      low_error_c  <= '0;
      high_error_c <= '0;
      low_bit_c    <= 1'b0;
      high_bit_c   <= 1'b0;
      low_add_c    <= 1'b0;
      high_add_c   <= 1'b0;
    end else begin
      low_sum_c    <= word_low_sum[take_word];
      high_sum_c   <= word_high_sum[take_word];
      low_error_c  <= error_b[low_track];
      high_error_c <= error_b[high_track];
      low_bit_c    <= word_low_bit[take_word];
      high_bit_c   <= word_high_bit[take_word];
      low_add_c    <= accumulate_b & right_fill_b[low_track];
      high_add_c   <= accumulate_b & left_fill_b[high_track];
    end
  end

  // TAKEN SUMS
  function automatic partial_t take_step(input logic [7:0] error, input logic positive, input logic add);
    partial_t value;
    value = partial_t'(signed'(error));
    if (!add) begin
      return '0;
    end
    return positive ? value : -value;
  endfunction

  assign take_sum[PARTIAL_BITS-1:0] = low_sum_c + take_step(low_error_c, low_bit_c, low_add_c);
  assign take_sum[2*PARTIAL_BITS-1:PARTIAL_BITS] = high_sum_c + take_step(high_error_c, high_bit_c, high_add_c);

endmodule
