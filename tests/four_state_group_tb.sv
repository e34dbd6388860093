`timescale 1ns/1ps
module four_state_group_tb;

  localparam realtime CLK_HALF = 3.225;  // 155 MHz

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [79:0] eq_sample = '0;
  logic [7:0]  eq_decision = '0;
  logic        sym_valid = 1'b0;
  logic [11:0] sym_index = '0;
  logic [71:0] cfg_skew = '0;
  logic [29:0] cfg_target = '0;
  logic        cfg_error_source = 1'b0;
  logic        upd_acc_valid;
  logic [2:0]  upd_acc_pair;
  logic [3:0]  upd_acc_lag;
  logic [47:0] upd_acc_data;
  logic        upd_coef_valid = 1'b0;
  logic [2:0]  upd_coef_pair = '0;
  logic [3:0]  upd_coef_lag = '0;
  logic [1:0]  upd_coef_enable = '0;
  logic [23:0] upd_coef_data = '0;
  logic [1:0]  upd_status;
  logic        upd_status_clear = 1'b0;
  logic        edge_west_out;
  logic        edge_east_out;
  logic        edge_west_in = 1'b0;
  logic        edge_east_in = 1'b0;
  logic        bist_mode = 1'b0;
  logic        bist_enable = 1'b0;
  logic        bist_clear = 1'b0;
  logic        bist_write = 1'b0;
  logic        bist_read = 1'b0;
  logic [7:0]  bist_addr = '0;
  logic        bist_data = 1'b0;
  logic [4:0]  bist_fail;
  logic        scan_en = 1'b0;
  logic [6:0]  scan_in = '0;
  logic [6:0]  scan_out;
  logic        det_decision_valid = 1'b0;
  logic [79:0] det_sample;
  logic [7:0]  det_decision = '0;

  itc_group dut (.*);

  always #(CLK_HALF) clk = ~clk;

  // CHECK
  // Every output but the two data buses is sampled mid-cycle from check_start_ns on.
  realtime check_start;
  int      checks;
  int      unknowns;
  int      unknowns_by_signal [string];
  int      data_unknown_cycles;
  int      readout_words;

  task automatic check_known(string name, logic [15:0] value);
    if (!$isunknown(value))
      return;
    unknowns++;
    if (!unknowns_by_signal.exists(name)) begin
      unknowns_by_signal[name] = 0;
      $display("FOUR_STATE X on %s (%h) first at %0t", name, value, $realtime);
    end
    unknowns_by_signal[name]++;
  endtask

  always @(negedge clk) begin
    if ($realtime >= check_start) begin
      checks++;
      check_known("upd_acc_valid", 16'(upd_acc_valid));
      check_known("upd_acc_pair", 16'(upd_acc_pair));
      check_known("upd_acc_lag", 16'(upd_acc_lag));
      check_known("upd_status", 16'(upd_status));
      check_known("edge_west_out", 16'(edge_west_out));
      check_known("edge_east_out", 16'(edge_east_out));
      check_known("bist_fail", 16'(bist_fail));
      check_known("scan_out", 16'(scan_out));
      if (upd_acc_valid === 1'b1)
        readout_words++;
      if ($isunknown({upd_acc_data, det_sample}))
        data_unknown_cycles++;
    end
  end

  // TRAFFIC
  // sym_valid and sym_index describe the symbol driven on eq_* one cycle earlier.
  logic traffic = 1'b0;
  logic symbol_valid = 1'b0;

  always @(posedge clk) begin
    automatic logic valid = traffic && $urandom_range(3) != 0;
    symbol_valid <= valid;
    sym_valid <= symbol_valid;
    if (symbol_valid)
      sym_index <= sym_index + 12'd1;
    eq_sample <= traffic ? 80'({$urandom(), $urandom(), $urandom()}) : '0;
    eq_decision <= traffic ? 8'($urandom()) : '0;
    edge_west_in <= traffic ? 1'($urandom()) : 1'b0;
    edge_east_in <= traffic ? 1'($urandom()) : 1'b0;
    det_decision <= traffic ? 8'($urandom()) : '0;
    det_decision_valid <= traffic;
    upd_coef_valid <= traffic && $urandom_range(15) == 0;
    upd_coef_pair <= 3'($urandom());
    upd_coef_lag <= 4'($urandom_range(3));
    upd_coef_enable <= 2'($urandom());
    upd_coef_data <= 24'($urandom());
  end

  // MBIST
  // A short March: up w0, then up r0, through the broadcast command inputs.
  task automatic march_element(bit write, bit data);
    for (int address = 0; address < 256; address++) begin
      @(posedge clk);
      #1;
      bist_write = write;
      bist_read = !write;
      bist_addr = 8'(address);
      bist_data = data;
    end
    @(posedge clk);
    #1;
    bist_write = 1'b0;
    bist_read = 1'b0;
  endtask

  // SEQUENCE
  realtime reset_start;
  int      seed;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    // A reset applied after the check has started must fail the run.
    if (!$value$plusargs("reset_start_ns=%f", reset_start))
      reset_start = 10.0;
    check_start = 100.0;
    cfg_skew = {9{8'sd3}};
    cfg_target = {10'd0, 10'd40, 10'd200};

    // RESET
    #(reset_start);
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;
    $display("FOUR_STATE reset released at %0t, checks from %0t", $realtime, check_start);

    // TRAFFIC
    repeat (20) @(posedge clk);
    // Past the first block, so that the closed bank is read out.
    traffic = 1'b1;
    repeat (6000) @(posedge clk);
    #1;
    upd_status_clear = 1'b1;
    @(posedge clk);
    #1;
    upd_status_clear = 1'b0;
    repeat (100) @(posedge clk);

    // MBIST
    traffic = 1'b0;
    #1;
    bist_mode = 1'b1;
    repeat (2) @(posedge clk);
    #1;
    bist_enable = 1'b1;
    bist_clear = 1'b1;
    @(posedge clk);
    #1;
    bist_clear = 1'b0;
    march_element(1, 0);
    march_element(0, 0);
    repeat (4) @(posedge clk);
    #1;
    bist_enable = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    bist_mode = 1'b0;
    $display("FOUR_STATE bist_fail %b after the March", bist_fail);

    // AFTER MBIST
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    traffic = 1'b1;
    repeat (300) @(posedge clk);

    foreach (unknowns_by_signal[name])
      $display("FOUR_STATE %s unknown in %0d cycles", name, unknowns_by_signal[name]);
    $display("FOUR_STATE %0d cycles checked, %0d unknown, data buses unknown in %0d cycles, %0d readout words",
             checks, unknowns, data_unknown_cycles, readout_words);
    if (unknowns != 0 || checks < 300 || readout_words == 0)
      $fatal(1, "FOUR_STATE FAIL");
    $display("FOUR_STATE PASS");
    $finish;
  end

endmodule
