// Top level of the 32-track crosstalk canceller.
module itc_top
  import itc_pkg::*;
(
  // NORTH
  input  logic         clk,
  input  logic         rst_n,
  input  logic [319:0] eq_sample,
  input  logic [31:0]  eq_decision,
  input  logic         eq_valid,

  // SOUTH
  output logic [319:0] det_sample,
  output logic         det_sample_valid,
  input  logic [31:0]  det_decision,
  input  logic         det_decision_valid,

  // WEST
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // CLOCK AND RESET ROOTS
  // In test mode the reset pins drive the domain resets directly, so that a synchronizer flop in
  // a scan chain never resets the logic during shift.
  logic core_clk;
  logic core_rst_sync_n;
  logic core_rst_n;
  logic synchronized_reset_request;
  logic synchronized_reset_hold;
  logic core_reset_request;
  logic core_reset_hold;
  logic register_clk;
  logic register_rst_sync_n;
  logic register_rst_n;

  itc_clock_mux u_core_clock_mux (
    .functional_clk (clk),
    .test_clk       (scan_clk),
    .select_test    (test_mode),
    .clk_out        (core_clk)
  );

  itc_core_reset_sync u_core_reset_sync (
    .clk           (core_clk),
    .async_rst_n   (rst_n),
    .reset_request (synchronized_reset_request),
    .reset_hold    (synchronized_reset_hold),
    .sync_rst_n    (core_rst_sync_n)
  );

  // In test mode the core reset pin acts at once, so the lanes and the MBIST controller see no
  // request from the synchronizer.
  assign core_reset_request = synchronized_reset_request & ~test_mode;
  assign core_reset_hold = synchronized_reset_hold & ~test_mode;

  itc_reset_mux u_core_reset_mux (
    .synchronized_rst_n (core_rst_sync_n),
    .pin_rst_n          (rst_n),
    .select_test        (test_mode),
    .rst_out_n          (core_rst_n)
  );

  itc_clock_mux u_register_clock_mux (
    .functional_clk (reg_clk),
    .test_clk       (scan_clk),
    .select_test    (test_mode),
    .clk_out        (register_clk)
  );

  itc_reset_sync u_register_reset_sync (
    .clk         (register_clk),
    .async_rst_n (reg_rst_n),
    .sync_rst_n  (register_rst_sync_n)
  );

  itc_reset_mux u_register_reset_mux (
    .synchronized_rst_n (register_rst_sync_n),
    .pin_rst_n          (reg_rst_n),
    .select_test        (test_mode),
    .rst_out_n          (register_rst_n)
  );

  // TIMEBASE
  logic        sym_valid;
  logic [11:0] sym_index;
  logic        block_activate;
  logic        group_decision_valid;
  logic        mbist_active;

  itc_timebase u_timebase (
    .clk                    (core_clk),
    .rst_n                  (core_rst_n),
    .eq_valid               (eq_valid),
    .mbist_active           (mbist_active),
    .det_decision_valid_pin (det_decision_valid),
    .sym_valid              (sym_valid),
    .sym_index              (sym_index),
    .block_activate         (block_activate),
    .det_sample_valid       (det_sample_valid),
    .det_decision_valid     (group_decision_valid)
  );

  // REGISTER PORT
  logic        port_request;
  logic        port_alive;
  logic        port_write;
  logic [9:0]  port_address;
  logic [31:0] port_write_data;
  logic        core_idle;
  logic [31:0] core_read_data;

  itc_register_port u_register_port (
    .clk             (register_clk),
    .rst_n           (register_rst_n),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .core_idle       (core_idle),
    .core_read_data  (core_read_data),
    .port_request    (port_request),
    .port_alive      (port_alive),
    .hold_write      (port_write),
    .hold_address    (port_address),
    .hold_write_data (port_write_data)
  );

  // REGISTER FILE
  logic         cfg_direction;
  logic         cfg_error_source;
  logic         cfg_adapt;
  logic [4:0]   cfg_step;
  logic [2:0]   cfg_couple;
  logic [29:0]  cfg_target;
  logic [247:0] cfg_skew;
  logic [1:0]   upd_status [4];
  logic         upd_status_clear;
  logic         mbist_start;
  logic         mbist_done;
  logic [11:0]  mbist_cycles;
  logic [4:0]   group_bist_fail [4];
  logic [3:0]   lane_bist_fail;
  logic [3:0]   context_start;
  logic         context_write;
  logic [7:0]   context_address;
  logic [23:0]  context_write_data;
  logic [3:0]   context_done;
  logic [95:0]  context_read_data;
  logic         context_abort;

  itc_register_file u_register_file (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .port_request       (port_request),
    .port_alive         (port_alive),
    .port_write         (port_write),
    .port_address       (port_address),
    .port_write_data    (port_write_data),
    .core_idle          (core_idle),
    .read_data          (core_read_data),
    .block_activate     (block_activate),
    .cfg_direction      (cfg_direction),
    .cfg_error_source   (cfg_error_source),
    .cfg_adapt          (cfg_adapt),
    .cfg_step           (cfg_step),
    .cfg_couple         (cfg_couple),
    .cfg_target         (cfg_target),
    .cfg_skew           (cfg_skew),
    .window_miss        ({upd_status[3][0], upd_status[2][0], upd_status[1][0], upd_status[0][0]}),
    .decision_missing   ({upd_status[3][1], upd_status[2][1], upd_status[1][1], upd_status[0][1]}),
    .status_clear       (upd_status_clear),
    .mbist_start        (mbist_start),
    .mbist_active       (mbist_active),
    .mbist_done         (mbist_done),
    .mbist_fail         ({lane_bist_fail, group_bist_fail[3], group_bist_fail[2], group_bist_fail[1], group_bist_fail[0]}),
    .mbist_cycles       (mbist_cycles),
    .context_start      (context_start),
    .context_write      (context_write),
    .context_address    (context_address),
    .context_write_data (context_write_data),
    .context_done       (context_done),
    .context_read_data  (context_read_data),
    .context_abort      (context_abort)
  );

  // MBIST
  logic       bist_enable;
  logic       bist_clear;
  logic       bist_write;
  logic       bist_read;
  logic [7:0] bist_addr;
  logic       bist_data;

  itc_mbist_controller u_mbist_controller (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .start         (mbist_start),
    .reset_request (core_reset_request),
    .mbist_active  (mbist_active),
    .mbist_done    (mbist_done),
    .mbist_cycles  (mbist_cycles),
    .bist_enable   (bist_enable),
    .bist_clear    (bist_clear),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data)
  );

  // SKEW FIELDS PER GROUP
  // Field 0 is the pair with the west neighbor track and field 8 the pair with the east one.
  logic [71:0] group_skew [4];

  assign group_skew[0] = {cfg_skew[63:0], 8'd0};
  assign group_skew[1] = cfg_skew[127:56];
  assign group_skew[2] = cfg_skew[191:120];
  assign group_skew[3] = {8'd0, cfg_skew[247:184]};

  // EDGE-TRACK EXCHANGE
  logic [3:0] edge_west_out;
  logic [3:0] edge_east_out;
  logic [3:0] edge_west_in;
  logic [3:0] edge_east_in;

  itc_edge_exchange u_edge_exchange (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .edge_west_out (edge_west_out[3:1]),
    .edge_east_out (edge_east_out[2:0]),
    .edge_west_in  (edge_west_in),
    .edge_east_in  (edge_east_in)
  );

  // LANES
  logic        upd_acc_valid [4];
  logic [2:0]  upd_acc_pair [4];
  logic [3:0]  upd_acc_lag [4];
  logic [47:0] upd_acc_data [4];
  logic        upd_coef_valid [4];
  logic [2:0]  upd_coef_pair [4];
  logic [3:0]  upd_coef_lag [4];
  logic [1:0]  upd_coef_enable [4];
  logic [23:0] upd_coef_data [4];
  logic [11:0] result_high [4];

  itc_lane u_lane0 (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .sym_valid          (sym_valid),
    .sym_index          (sym_index),
    .direction          (cfg_direction),
    .adapt              (cfg_adapt),
    .step               (cfg_step),
    .couple             (cfg_couple),
    .mbist_active       (mbist_active),
    .reset_hold         (core_reset_hold),
    .upd_acc_valid      (upd_acc_valid[0]),
    .upd_acc_pair       (upd_acc_pair[0]),
    .upd_acc_lag        (upd_acc_lag[0]),
    .upd_acc_data       (upd_acc_data[0]),
    .upd_coef_valid     (upd_coef_valid[0]),
    .upd_coef_pair      (upd_coef_pair[0]),
    .upd_coef_lag       (upd_coef_lag[0]),
    .upd_coef_enable    (upd_coef_enable[0]),
    .upd_coef_data      (upd_coef_data[0]),
    .east_readout_high  (upd_acc_data[1][47:24]),
    .east_neighbor      (1'b1),
    .result_high        (result_high[0]),
    .west_result_high   (12'd0),
    .context_start      (context_start[0]),
    .context_write      (context_write),
    .context_address    (context_address),
    .context_write_data (context_write_data),
    .context_done       (context_done[0]),
    .context_read_data  (context_read_data[23:0]),
    .context_abort      (context_abort),
    .bist_enable        (bist_enable),
    .bist_clear         (bist_clear),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_fail          (lane_bist_fail[0])
  );

  itc_lane u_lane1 (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .sym_valid          (sym_valid),
    .sym_index          (sym_index),
    .direction          (cfg_direction),
    .adapt              (cfg_adapt),
    .step               (cfg_step),
    .couple             (cfg_couple),
    .mbist_active       (mbist_active),
    .reset_hold         (core_reset_hold),
    .upd_acc_valid      (upd_acc_valid[1]),
    .upd_acc_pair       (upd_acc_pair[1]),
    .upd_acc_lag        (upd_acc_lag[1]),
    .upd_acc_data       (upd_acc_data[1]),
    .upd_coef_valid     (upd_coef_valid[1]),
    .upd_coef_pair      (upd_coef_pair[1]),
    .upd_coef_lag       (upd_coef_lag[1]),
    .upd_coef_enable    (upd_coef_enable[1]),
    .upd_coef_data      (upd_coef_data[1]),
    .east_readout_high  (upd_acc_data[2][47:24]),
    .east_neighbor      (1'b1),
    .result_high        (result_high[1]),
    .west_result_high   (result_high[0]),
    .context_start      (context_start[1]),
    .context_write      (context_write),
    .context_address    (context_address),
    .context_write_data (context_write_data),
    .context_done       (context_done[1]),
    .context_read_data  (context_read_data[47:24]),
    .context_abort      (context_abort),
    .bist_enable        (bist_enable),
    .bist_clear         (bist_clear),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_fail          (lane_bist_fail[1])
  );

  itc_lane u_lane2 (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .sym_valid          (sym_valid),
    .sym_index          (sym_index),
    .direction          (cfg_direction),
    .adapt              (cfg_adapt),
    .step               (cfg_step),
    .couple             (cfg_couple),
    .mbist_active       (mbist_active),
    .reset_hold         (core_reset_hold),
    .upd_acc_valid      (upd_acc_valid[2]),
    .upd_acc_pair       (upd_acc_pair[2]),
    .upd_acc_lag        (upd_acc_lag[2]),
    .upd_acc_data       (upd_acc_data[2]),
    .upd_coef_valid     (upd_coef_valid[2]),
    .upd_coef_pair      (upd_coef_pair[2]),
    .upd_coef_lag       (upd_coef_lag[2]),
    .upd_coef_enable    (upd_coef_enable[2]),
    .upd_coef_data      (upd_coef_data[2]),
    .east_readout_high  (upd_acc_data[3][47:24]),
    .east_neighbor      (1'b1),
    .result_high        (result_high[2]),
    .west_result_high   (result_high[1]),
    .context_start      (context_start[2]),
    .context_write      (context_write),
    .context_address    (context_address),
    .context_write_data (context_write_data),
    .context_done       (context_done[2]),
    .context_read_data  (context_read_data[71:48]),
    .context_abort      (context_abort),
    .bist_enable        (bist_enable),
    .bist_clear         (bist_clear),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_fail          (lane_bist_fail[2])
  );

  itc_lane u_lane3 (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .sym_valid          (sym_valid),
    .sym_index          (sym_index),
    .direction          (cfg_direction),
    .adapt              (cfg_adapt),
    .step               (cfg_step),
    .couple             (cfg_couple),
    .mbist_active       (mbist_active),
    .reset_hold         (core_reset_hold),
    .upd_acc_valid      (upd_acc_valid[3]),
    .upd_acc_pair       (upd_acc_pair[3]),
    .upd_acc_lag        (upd_acc_lag[3]),
    .upd_acc_data       (upd_acc_data[3]),
    .upd_coef_valid     (upd_coef_valid[3]),
    .upd_coef_pair      (upd_coef_pair[3]),
    .upd_coef_lag       (upd_coef_lag[3]),
    .upd_coef_enable    (upd_coef_enable[3]),
    .upd_coef_data      (upd_coef_data[3]),
    .east_readout_high  (24'd0),
    .east_neighbor      (1'b0),
    .result_high        (result_high[3]),
    .west_result_high   (result_high[2]),
    .context_start      (context_start[3]),
    .context_write      (context_write),
    .context_address    (context_address),
    .context_write_data (context_write_data),
    .context_done       (context_done[3]),
    .context_read_data  (context_read_data[95:72]),
    .context_abort      (context_abort),
    .bist_enable        (bist_enable),
    .bist_clear         (bist_clear),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_fail          (lane_bist_fail[3])
  );

  // GROUPS

  itc_group u_group0 (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .eq_sample          (eq_sample[79:0]),
    .eq_decision        (eq_decision[7:0]),
    .sym_valid          (sym_valid),
    .sym_index          (sym_index),
    .cfg_skew           (group_skew[0]),
    .cfg_target         (cfg_target),
    .cfg_error_source   (cfg_error_source),
    .upd_acc_valid      (upd_acc_valid[0]),
    .upd_acc_pair       (upd_acc_pair[0]),
    .upd_acc_lag        (upd_acc_lag[0]),
    .upd_acc_data       (upd_acc_data[0]),
    .upd_coef_valid     (upd_coef_valid[0]),
    .upd_coef_pair      (upd_coef_pair[0]),
    .upd_coef_lag       (upd_coef_lag[0]),
    .upd_coef_enable    (upd_coef_enable[0]),
    .upd_coef_data      (upd_coef_data[0]),
    .upd_status         (upd_status[0]),
    .upd_status_clear   (upd_status_clear),
    .edge_west_out      (edge_west_out[0]),
    .edge_east_out      (edge_east_out[0]),
    .edge_west_in       (edge_west_in[0]),
    .edge_east_in       (edge_east_in[0]),
    .bist_mode          (mbist_active),
    .bist_enable        (bist_enable),
    .bist_clear         (bist_clear),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_fail          (group_bist_fail[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[6:0]),
    .scan_out           (scan_out[6:0]),
    .det_decision_valid (group_decision_valid),
    .det_sample         (det_sample[79:0]),
    .det_decision       (det_decision[7:0])
  );

  itc_group u_group1 (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .eq_sample          (eq_sample[159:80]),
    .eq_decision        (eq_decision[15:8]),
    .sym_valid          (sym_valid),
    .sym_index          (sym_index),
    .cfg_skew           (group_skew[1]),
    .cfg_target         (cfg_target),
    .cfg_error_source   (cfg_error_source),
    .upd_acc_valid      (upd_acc_valid[1]),
    .upd_acc_pair       (upd_acc_pair[1]),
    .upd_acc_lag        (upd_acc_lag[1]),
    .upd_acc_data       (upd_acc_data[1]),
    .upd_coef_valid     (upd_coef_valid[1]),
    .upd_coef_pair      (upd_coef_pair[1]),
    .upd_coef_lag       (upd_coef_lag[1]),
    .upd_coef_enable    (upd_coef_enable[1]),
    .upd_coef_data      (upd_coef_data[1]),
    .upd_status         (upd_status[1]),
    .upd_status_clear   (upd_status_clear),
    .edge_west_out      (edge_west_out[1]),
    .edge_east_out      (edge_east_out[1]),
    .edge_west_in       (edge_west_in[1]),
    .edge_east_in       (edge_east_in[1]),
    .bist_mode          (mbist_active),
    .bist_enable        (bist_enable),
    .bist_clear         (bist_clear),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_fail          (group_bist_fail[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[13:7]),
    .scan_out           (scan_out[13:7]),
    .det_decision_valid (group_decision_valid),
    .det_sample         (det_sample[159:80]),
    .det_decision       (det_decision[15:8])
  );

  itc_group u_group2 (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .eq_sample          (eq_sample[239:160]),
    .eq_decision        (eq_decision[23:16]),
    .sym_valid          (sym_valid),
    .sym_index          (sym_index),
    .cfg_skew           (group_skew[2]),
    .cfg_target         (cfg_target),
    .cfg_error_source   (cfg_error_source),
    .upd_acc_valid      (upd_acc_valid[2]),
    .upd_acc_pair       (upd_acc_pair[2]),
    .upd_acc_lag        (upd_acc_lag[2]),
    .upd_acc_data       (upd_acc_data[2]),
    .upd_coef_valid     (upd_coef_valid[2]),
    .upd_coef_pair      (upd_coef_pair[2]),
    .upd_coef_lag       (upd_coef_lag[2]),
    .upd_coef_enable    (upd_coef_enable[2]),
    .upd_coef_data      (upd_coef_data[2]),
    .upd_status         (upd_status[2]),
    .upd_status_clear   (upd_status_clear),
    .edge_west_out      (edge_west_out[2]),
    .edge_east_out      (edge_east_out[2]),
    .edge_west_in       (edge_west_in[2]),
    .edge_east_in       (edge_east_in[2]),
    .bist_mode          (mbist_active),
    .bist_enable        (bist_enable),
    .bist_clear         (bist_clear),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_fail          (group_bist_fail[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[20:14]),
    .scan_out           (scan_out[20:14]),
    .det_decision_valid (group_decision_valid),
    .det_sample         (det_sample[239:160]),
    .det_decision       (det_decision[23:16])
  );

  itc_group u_group3 (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .eq_sample          (eq_sample[319:240]),
    .eq_decision        (eq_decision[31:24]),
    .sym_valid          (sym_valid),
    .sym_index          (sym_index),
    .cfg_skew           (group_skew[3]),
    .cfg_target         (cfg_target),
    .cfg_error_source   (cfg_error_source),
    .upd_acc_valid      (upd_acc_valid[3]),
    .upd_acc_pair       (upd_acc_pair[3]),
    .upd_acc_lag        (upd_acc_lag[3]),
    .upd_acc_data       (upd_acc_data[3]),
    .upd_coef_valid     (upd_coef_valid[3]),
    .upd_coef_pair      (upd_coef_pair[3]),
    .upd_coef_lag       (upd_coef_lag[3]),
    .upd_coef_enable    (upd_coef_enable[3]),
    .upd_coef_data      (upd_coef_data[3]),
    .upd_status         (upd_status[3]),
    .upd_status_clear   (upd_status_clear),
    .edge_west_out      (edge_west_out[3]),
    .edge_east_out      (edge_east_out[3]),
    .edge_west_in       (edge_west_in[3]),
    .edge_east_in       (edge_east_in[3]),
    .bist_mode          (mbist_active),
    .bist_enable        (bist_enable),
    .bist_clear         (bist_clear),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_fail          (group_bist_fail[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[27:21]),
    .scan_out           (scan_out[27:21]),
    .det_decision_valid (group_decision_valid),
    .det_sample         (det_sample[319:240]),
    .det_decision       (det_decision[31:24])
  );

  // TOP SCAN CHAINS
  // Chains 28 to 31 are stitched by the flow after placement.
  assign scan_out[31:28] = 4'd0;

endmodule
