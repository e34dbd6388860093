`timescale 1ns/1ps
module itc_group_tb;
  import itc_pkg::*;

  localparam int OUTPUT_CYCLES = 134;           // drive of symbol n to det_sample of n, continuous valid
  localparam int BLOCKS = 3;

  // One coefficient, right lag COEF_LAG of track COEF_TRACK, written in block 1 just before another
  // shadow word takes zero on the next cycle. It is active from the block's swap on.
  localparam int COEF_TRACK = 3;
  localparam int COEF_LAG = 1;
  localparam int COEF_WRITE_SYMBOL = BLOCK_SYMBOLS + 1000;
  localparam int COEF_SWAP_SYMBOL = BLOCK_SYMBOLS + SWAP_INDEX;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [79:0] eq_sample = '0;
  logic [7:0]  eq_decision = '0;
  logic        sym_valid = 1'b0;
  logic [11:0] sym_index = '0;
  logic [71:0] cfg_skew = '0;
  logic [29:0] cfg_target = '0;
  logic        cfg_error_source = 1'b1;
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

  real period_ns;
  int seed;
  int errors;
  int cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 6.45;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  task automatic fail(string message);
    if (errors < 20)
      $display("ERROR at %0t: %s", $time, message);
    errors++;
  endtask

  // STIMULUS
  bit          traffic;
  int          symbols;                         // symbols driven since the last reset
  int          traffic_cycle;                   // cycles since traffic started
  bit [79:0]   driven [$];                      // sample driven after each edge since traffic started
  bit [7:0]    last_decision;
  bit          sym_valid_next;
  bit [11:0]   sym_index_next;
  bit [33:0]   coef_writes [$];                 // {valid, pair, lag, enable, data} for the coming cycles

  // OUTPUT CHECKS
  bit          held_valid;
  bit [2:0]    held_pair;
  bit [3:0]    held_lag;
  bit [47:0]   held_data;
  int          reset_cycles;                    // edges since the reset ended
  int          readout_word;
  int          readout_block;
  int          readout_total;

  task automatic check_outputs();
    if (!rst_n) begin
      if ({upd_acc_valid, upd_acc_pair, upd_acc_lag, upd_acc_data, upd_status, edge_west_out, edge_east_out,
           bist_fail, det_sample} !== '0)
        fail("outputs not zero during reset");
      return;
    end
    if ($isunknown({upd_acc_valid, upd_acc_pair, upd_acc_lag, upd_acc_data, upd_status, edge_west_out,
                    edge_east_out, bist_fail, det_sample}))
      fail("unknown output after reset");

    // Edge decisions, one flop after the port
    if (reset_cycles >= 1 && (edge_west_out !== last_decision[0] || edge_east_out !== last_decision[7]))
      fail($sformatf("edge outputs %b%b, decisions %b%b", edge_east_out, edge_west_out, last_decision[7],
                     last_decision[0]));

    // Readout word held between words
    if (upd_acc_valid !== 1'b1 && held_valid
        && (upd_acc_pair !== held_pair || upd_acc_lag !== held_lag || upd_acc_data !== held_data))
      fail("upd_acc_* changed while upd_acc_valid is low");
    if (upd_acc_valid === 1'b1) begin
      if (readout_word >= WORDS)
        fail($sformatf("readout word %0d beyond the bank", readout_word));
      else if (upd_acc_pair !== 3'(readout_word / TAPS) || upd_acc_lag !== 4'(readout_word % TAPS))
        fail($sformatf("readout word %0d arrived as pair %0d lag %0d", readout_word, upd_acc_pair, upd_acc_lag));
      readout_word++;
      readout_total++;
    end
    held_valid = 1'b1;
    held_pair = upd_acc_pair;
    held_lag = upd_acc_lag;
    held_data = upd_acc_data;

    if (upd_status !== 2'b00)
      fail($sformatf("upd_status %b", upd_status));
    if (bist_fail !== 5'b0)
      fail($sformatf("bist_fail %b", bist_fail));

    // A track with zero coefficients gives its input back. Track COEF_TRACK takes its coefficient
    // of a sixteenth of full scale from the swap on, and some 64 symbols of margin around it are
    // not judged.
    if (traffic && traffic_cycle > OUTPUT_CYCLES + 10) begin
      int m;
      m = traffic_cycle - OUTPUT_CYCLES;
      for (int t = 0; t < 8; t++) begin
        bit same;
        same = det_sample[10*t +: 10] === driven[m][10*t +: 10];
        if (t == COEF_TRACK && m >= COEF_SWAP_SYMBOL + 64) begin
          if (same)
            fail($sformatf("symbol %0d track %0d: det_sample is its input with a coefficient active", m, t));
        end else if (t != COEF_TRACK || m < COEF_SWAP_SYMBOL - 64) begin
          if (!same)
            fail($sformatf("symbol %0d track %0d: det_sample is not its input with zero coefficients", m, t));
        end
      end
    end
  endtask

  task automatic drive();
    bit [79:0] sample;
    bit [7:0] decision;
    decision = 8'($urandom());
    for (int t = 0; t < 8; t++)
      sample[10*t +: 10] = 10'($urandom_range(600) - 300);
    if (!traffic)
      sample = {16'($urandom()), $urandom(), $urandom()};

    // The timebase follows the symbol by one cycle
    sym_valid <= sym_valid_next;
    sym_index <= sym_index_next;
    sym_valid_next = rst_n && traffic;
    if (sym_valid_next)
      sym_index_next = 12'(symbols);
    if (sym_valid_next)
      symbols++;
    eq_sample <= sample;
    eq_decision <= decision;
    last_decision = decision;
    det_decision <= 8'($urandom());
    det_decision_valid <= 1'b1;
    if (coef_writes.size() > 0)
      {upd_coef_valid, upd_coef_pair, upd_coef_lag, upd_coef_enable, upd_coef_data} <= coef_writes.pop_front();
    else
      upd_coef_valid <= 1'b0;
    if (traffic) begin
      driven.push_back(sample);
      traffic_cycle++;
    end
  endtask

  initial begin
    cycle = 0;
    forever begin
      @(posedge clk);
      cycle++;
      if (rst_n)
        reset_cycles++;
      #(period_ns * 0.1);
      check_outputs();
      if (rst_n && sym_index_next == 12'd0 && sym_valid_next) begin
        if (readout_block >= 1 && readout_word != WORDS)
          fail($sformatf("block %0d: %0d readout words, expected %0d", readout_block, readout_word, WORDS));
        readout_word = 0;
        readout_block = symbols / BLOCK_SYMBOLS;
      end
      drive();
    end
  end

  // WATCHDOG
  initial begin
    #(period_ns * (BLOCKS + 2) * BLOCK_SYMBOLS);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  task automatic reset_group(int cycles);
    traffic = 0;
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    reset_cycles = 0;
    symbols = 0;
    sym_valid_next = 0;
    sym_index_next = 0;
    traffic_cycle = 0;
    driven.delete();
    held_valid = 0;
    readout_word = 0;
    readout_block = 0;
  endtask

  initial begin
    int first_part;
    errors = 0;
    readout_total = 0;
    traffic = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    reset_group(4);
    repeat (20) @(posedge clk);

    // Traffic, a reset in its middle, then traffic again over full blocks
    traffic = 1;
    first_part = 700 + $urandom_range(300);
    wait (symbols == first_part);
    reset_group(3 + $urandom_range(3));
    repeat (5) @(posedge clk);
    traffic = 1;

    // Shadow writes on two successive cycles
    wait (symbols == COEF_WRITE_SYMBOL);
    coef_writes.push_back({1'b1, 3'(COEF_TRACK), 4'(COEF_LAG), 2'b01, 12'h0, 12'sd1024});
    coef_writes.push_back({1'b1, 3'd5, 4'd2, 2'b01, 24'h0});
    wait (symbols == BLOCKS * BLOCK_SYMBOLS + 200);
    traffic = 0;
    repeat (300) @(posedge clk);
    $display("NOTE %0d readout words seen", readout_total);
    if (readout_total < (BLOCKS - 1) * WORDS)
      fail("too few readout words");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
