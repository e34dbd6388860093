// Eight-track group of the crosstalk canceller: delay, history, canceller, correlator and accumulators.
module itc_group
  import itc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // NORTH
  input  logic [79:0] eq_sample,
  input  logic [7:0]  eq_decision,
  input  logic        sym_valid,
  input  logic [11:0] sym_index,
  input  logic [71:0] cfg_skew,
  input  logic [29:0] cfg_target,
  input  logic        cfg_error_source,
  output logic        upd_acc_valid,
  output logic [2:0]  upd_acc_pair,
  output logic [3:0]  upd_acc_lag,
  output logic [47:0] upd_acc_data,
  input  logic        upd_coef_valid,
  input  logic [2:0]  upd_coef_pair,
  input  logic [3:0]  upd_coef_lag,
  input  logic [1:0]  upd_coef_enable,
  input  logic [23:0] upd_coef_data,
  output logic [1:0]  upd_status,
  input  logic        upd_status_clear,
  output logic        edge_west_out,
  output logic        edge_east_out,
  input  logic        edge_west_in,
  input  logic        edge_east_in,
  input  logic        bist_mode,
  input  logic        bist_enable,
  input  logic        bist_clear,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic [4:0]  bist_fail,
  input  logic        scan_en,
  input  logic [6:0]  scan_in,
  output logic [6:0]  scan_out,
  input  logic        det_decision_valid,

  // SOUTH
  output logic [79:0] det_sample,
  input  logic [7:0]  det_decision
);

  // MBIST COMMAND
  logic        bist_mode_q;
  logic        bist_enable_q;
  logic        bist_write_q;
  logic        bist_read_q;
  logic [7:0]  bist_addr_q;
  logic        bist_data_q;
  logic [95:0] delay_read_data;
  logic [31:0] history_read_data;
  logic [47:0] acc_read_data;

  itc_bist_collar u_bist_collar (
    .clk               (clk),
    .rst_n             (rst_n),
    .bist_mode         (bist_mode),
    .bist_enable       (bist_enable),
    .bist_clear        (bist_clear),
    .bist_write        (bist_write),
    .bist_read         (bist_read),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_mode_q       (bist_mode_q),
    .bist_enable_q     (bist_enable_q),
    .bist_write_q      (bist_write_q),
    .bist_read_q       (bist_read_q),
    .bist_addr_q       (bist_addr_q),
    .bist_data_q       (bist_data_q),
    .delay_read_data   (delay_read_data),
    .history_read_data (history_read_data),
    .acc_read_data     (acc_read_data),
    .bist_fail         (bist_fail)
  );

  // INPUT
  logic [79:0] sample_q;
  logic [7:0]  decision_q;
  logic        valid_q;
  logic [11:0] index_q;
  logic [71:0] skew_q;

  itc_group_input u_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .eq_sample     (eq_sample),
    .eq_decision   (eq_decision),
    .sym_valid     (sym_valid),
    .sym_index     (sym_index),
    .cfg_skew      (cfg_skew),
    .sample_q      (sample_q),
    .decision_q    (decision_q),
    .valid_q       (valid_q),
    .index_q       (index_q),
    .skew_q        (skew_q),
    .edge_west_out (edge_west_out),
    .edge_east_out (edge_east_out)
  );

  // SAMPLE DELAY
  logic read_valid;

  itc_sample_delay u_sample_delay (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample_q      (sample_q),
    .decision_q    (decision_q),
    .valid_q       (valid_q),
    .index_q       (index_q),
    .read_data     (delay_read_data),
    .read_valid    (read_valid),
    .bist_mode_q   (bist_mode_q),
    .bist_enable_q (bist_enable_q),
    .bist_write_q  (bist_write_q),
    .bist_read_q   (bist_read_q),
    .bist_addr_q   (bist_addr_q),
    .bist_data_q   (bist_data_q)
  );

  // DECISION HISTORY
  logic [8*TAPS-1:0] right_bits;
  logic [8*TAPS-1:0] left_bits;
  logic [7:0]        right_fill;
  logic [7:0]        left_fill;
  logic              coef_swap;
  logic              corr_valid;
  logic [11:0]       corr_index;
  logic [8*TAPS-1:0] corr_right_bits;
  logic [8*TAPS-1:0] corr_left_bits;
  logic [7:0]        corr_right_fill;
  logic [7:0]        corr_left_fill;
  logic              window_miss;

  itc_history u_history (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .decision_q      (decision_q),
    .valid_q         (valid_q),
    .edge_west_in    (edge_west_in),
    .edge_east_in    (edge_east_in),
    .skew_q          (skew_q),
    .read_valid      (read_valid),
    .status_clear    (upd_status_clear),
    .right_bits      (right_bits),
    .left_bits       (left_bits),
    .right_fill      (right_fill),
    .left_fill       (left_fill),
    .coef_swap       (coef_swap),
    .corr_valid      (corr_valid),
    .corr_index      (corr_index),
    .corr_right_bits (corr_right_bits),
    .corr_left_bits  (corr_left_bits),
    .corr_right_fill (corr_right_fill),
    .corr_left_fill  (corr_left_fill),
    .window_miss     (window_miss),
    .read_data       (history_read_data),
    .bist_mode_q     (bist_mode_q),
    .bist_enable_q   (bist_enable_q),
    .bist_write_q    (bist_write_q),
    .bist_read_q     (bist_read_q),
    .bist_addr_q     (bist_addr_q),
    .bist_data_q     (bist_data_q)
  );

  // COEFFICIENTS
  logic [8*TAPS*COEF_BITS-1:0] coef_right;
  logic [8*TAPS*COEF_BITS-1:0] coef_left;

  itc_coefficients u_coefficients (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .upd_coef_valid  (upd_coef_valid),
    .upd_coef_pair   (upd_coef_pair),
    .upd_coef_lag    (upd_coef_lag),
    .upd_coef_enable (upd_coef_enable),
    .upd_coef_data   (upd_coef_data),
    .coef_swap       (coef_swap),
    .coef_right      (coef_right),
    .coef_left       (coef_left)
  );

  // CANCELLER
  logic [79:0] corr_sample;
  logic [7:0]  corr_tentative;

  itc_canceller u_canceller (
    .clk            (clk),
    .rst_n          (rst_n),
    .delayed        (delay_read_data[87:0]),
    .right_bits     (right_bits),
    .left_bits      (left_bits),
    .right_fill     (right_fill),
    .left_fill      (left_fill),
    .coef_right     (coef_right),
    .coef_left      (coef_left),
    .det_sample     (det_sample),
    .corr_sample    (corr_sample),
    .corr_tentative (corr_tentative)
  );

  // CORRELATOR AND ACCUMULATORS
  logic                      take_valid;
  logic [6:0]                take_word;
  logic [2*PARTIAL_BITS-1:0] take_sum;
  logic                      decision_missing;

  itc_correlator u_correlator (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .corr_valid         (corr_valid),
    .corr_index         (corr_index),
    .corr_sample        (corr_sample),
    .corr_tentative     (corr_tentative),
    .corr_right_bits    (corr_right_bits),
    .corr_left_bits     (corr_left_bits),
    .corr_right_fill    (corr_right_fill),
    .corr_left_fill     (corr_left_fill),
    .det_decision       (det_decision),
    .det_decision_valid (det_decision_valid),
    .cfg_target         (cfg_target),
    .cfg_error_source   (cfg_error_source),
    .status_clear       (upd_status_clear),
    .decision_missing   (decision_missing),
    .take_valid         (take_valid),
    .take_word          (take_word),
    .take_sum           (take_sum)
  );

  itc_accumulator u_accumulator (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .corr_valid    (corr_valid),
    .corr_index    (corr_index),
    .take_valid    (take_valid),
    .take_word     (take_word),
    .take_sum      (take_sum),
    .upd_acc_valid (upd_acc_valid),
    .upd_acc_pair  (upd_acc_pair),
    .upd_acc_lag   (upd_acc_lag),
    .upd_acc_data  (upd_acc_data),
    .bist_mode_q   (bist_mode_q),
    .bist_enable_q (bist_enable_q),
    .bist_write_q  (bist_write_q),
    .bist_read_q   (bist_read_q),
    .bist_addr_q   (bist_addr_q),
    .bist_data_q   (bist_data_q),
    .acc_read_data (acc_read_data)
  );

  // STATUS AND SCAN
  // The chains are stitched after placement, so their ends are open in the RTL.
  assign upd_status = {decision_missing, window_miss};
  assign scan_out = '0;

endmodule
