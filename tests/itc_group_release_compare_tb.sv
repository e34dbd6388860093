`timescale 1ns/1ps
module itc_group_release_compare_tb;
  import itc_pkg::*;

  localparam int BLOCKS = 3;                    // whole blocks in the long stretch
  localparam int SHOWN_MISMATCHES = 10;
  localparam int SWAP_INPUT = SWAP_INDEX - 1 + DELAY_SYMBOLS;   // its arrival reads canceller symbol 3071
  localparam int NEAR_SWAP = 3;                 // cycles either side of a swap
  localparam int BURST_LIMIT = 100;             // cycles of a write burst that never reaches symbol 3199
  localparam int MAX_OFFSET = 4;                // cycles of det_sample kept from release 1.2

  // SHARED INPUTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [79:0] eq_sample = '0;
  logic [7:0]  eq_decision = '0;
  logic        sym_valid = 1'b0;
  logic [11:0] sym_index = '0;
  logic [71:0] cfg_skew = '0;
  logic [29:0] cfg_target = '0;
  logic        cfg_error_source = 1'b1;
  logic        upd_coef_valid = 1'b0;
  logic [2:0]  upd_coef_pair = '0;
  logic [3:0]  upd_coef_lag = '0;
  logic [1:0]  upd_coef_enable = '0;
  logic [23:0] upd_coef_data = '0;
  logic        upd_status_clear = 1'b0;
  logic        edge_west_in = 1'b0;
  logic        edge_east_in = 1'b0;
  logic        bist_mode = 1'b0;
  logic        bist_enable = 1'b0;
  logic        bist_clear = 1'b0;
  logic        bist_write = 1'b0;
  logic        bist_read = 1'b0;
  logic [7:0]  bist_addr = '0;
  logic        bist_data = 1'b0;
  logic        scan_en = 1'b0;
  logic [6:0]  scan_in = '0;
  logic        det_decision_valid = 1'b0;
  logic [7:0]  det_decision = '0;

  // THIS RELEASE'S OUTPUTS
  logic        new_upd_acc_valid;
  logic [2:0]  new_upd_acc_pair;
  logic [3:0]  new_upd_acc_lag;
  logic [47:0] new_upd_acc_data;
  logic [1:0]  new_upd_status;
  logic        new_edge_west_out;
  logic        new_edge_east_out;
  logic [4:0]  new_bist_fail;
  logic [6:0]  new_scan_out;
  logic [79:0] new_det_sample;

  // RELEASE 1.2 OUTPUTS
  logic        old_upd_acc_valid;
  logic [2:0]  old_upd_acc_pair;
  logic [3:0]  old_upd_acc_lag;
  logic [47:0] old_upd_acc_data;
  logic [1:0]  old_upd_status;
  logic        old_edge_west_out;
  logic        old_edge_east_out;
  logic [4:0]  old_bist_fail;
  logic [6:0]  old_scan_out;
  logic [79:0] old_det_sample;

  itc_group u_new (
    .*,
    .upd_acc_valid (new_upd_acc_valid),
    .upd_acc_pair  (new_upd_acc_pair),
    .upd_acc_lag   (new_upd_acc_lag),
    .upd_acc_data  (new_upd_acc_data),
    .upd_status    (new_upd_status),
    .edge_west_out (new_edge_west_out),
    .edge_east_out (new_edge_east_out),
    .bist_fail     (new_bist_fail),
    .scan_out      (new_scan_out),
    .det_sample    (new_det_sample)
  );

  r12_itc_group u_old (
    .*,
    .upd_acc_valid (old_upd_acc_valid),
    .upd_acc_pair  (old_upd_acc_pair),
    .upd_acc_lag   (old_upd_acc_lag),
    .upd_acc_data  (old_upd_acc_data),
    .upd_status    (old_upd_status),
    .edge_west_out (old_edge_west_out),
    .edge_east_out (old_edge_east_out),
    .bist_fail     (old_bist_fail),
    .scan_out      (old_scan_out),
    .det_sample    (old_det_sample)
  );

  real period_ns;
  int  seed;
  int  cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 6.45;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk)
    cycle++;

  // MACRO CONTENTS
  // The macro models fill themselves with $urandom words at time 0, and the canceller passes
  // unwritten words to det_sample before the delay is primed. Release 1.2's macros take the
  // words of this release's, so that the result does not hang on how a simulator seeds each
  // instance.
  initial begin
    #1;
    u_old.u_sample_delay.g_macro[0].u_sram.u_macro.memory = u_new.u_sample_delay.g_macro[0].u_sram.u_macro.memory;
    u_old.u_sample_delay.g_macro[1].u_sram.u_macro.memory = u_new.u_sample_delay.g_macro[1].u_sram.u_macro.memory;
    u_old.u_sample_delay.g_macro[2].u_sram.u_macro.memory = u_new.u_sample_delay.g_macro[2].u_sram.u_macro.memory;
    u_old.u_history.u_sram.u_macro.memory = u_new.u_history.u_sram.u_macro.memory;
    u_old.u_accumulator.u_macro.u_macro.memory = u_new.u_accumulator.u_macro.u_macro.memory;
  end

  // COMPARISON
  bit comparing;
  int mismatches;
  int first_mismatch;
  int unknown_cycles;

  task automatic compare(string name, logic [79:0] new_value, logic [79:0] old_value);
    if (new_value === old_value)
      return;
    if (mismatches == 0)
      first_mismatch = cycle;
    mismatches++;
    if (mismatches <= SHOWN_MISMATCHES)
      $display("MISMATCH cycle %0d %s: this release %0h, release 1.2 %0h (rst_n %b, sym_valid %b, sym_index %0d, canceller index %0d, bist_mode %b, upd_coef_valid %b)",
               cycle, name, new_value, old_value, rst_n, sym_valid, sym_index, u_new.u_history.index_q, bist_mode,
               upd_coef_valid);
  endtask

  always @(posedge rst_n)
    comparing = 1'b1;

  // SAMPLE PATH OFFSET
  // Each stage added to the sample path delays this release's det_sample by a cycle against
  // release 1.2's, so +sample_offset=N compares it with release 1.2's of N cycles before. A
  // reset clears the added stages at once, so with an offset the cycles up to N after the reset
  // was last low are left out.
  int          sample_offset;
  logic [79:0] old_samples [MAX_OFFSET + 1];    // release 1.2's det_sample, this cycle's at 0
  int          since_reset;                     // cycles since rst_n was last seen low

  initial begin
    if (!$value$plusargs("sample_offset=%d", sample_offset))
      sample_offset = 0;
    if (sample_offset < 0 || sample_offset > MAX_OFFSET) begin
      $display("BENCH FAIL sample_offset %0d outside 0 to %0d", sample_offset, MAX_OFFSET);
      $finish;
    end
  end

  // MBIST FAIL BIT OFFSET
  // The BIST collar registers its compare since release 1.4, so this release's bist_fail follows
  // release 1.2's by a cycle: +fail_offset=N compares it with release 1.2's of N cycles before,
  // and leaves out the cycles up to N after the reset was last low, as for det_sample.
  int         fail_offset;
  logic [4:0] old_fails [MAX_OFFSET + 1];       // release 1.2's bist_fail, this cycle's at 0

  initial begin
    if (!$value$plusargs("fail_offset=%d", fail_offset))
      fail_offset = 0;
    if (fail_offset < 0 || fail_offset > MAX_OFFSET) begin
      $display("BENCH FAIL fail_offset %0d outside 0 to %0d", fail_offset, MAX_OFFSET);
      $finish;
    end
  end

  always @(negedge clk) begin
    for (int age = MAX_OFFSET; age > 0; age--) begin
      old_samples[age] = old_samples[age - 1];
      old_fails[age] = old_fails[age - 1];
    end
    old_samples[0] = old_det_sample;
    old_fails[0] = old_bist_fail;
    since_reset = rst_n ? since_reset + 1 : 0;
    if (comparing) begin
      compare("upd_acc_valid", new_upd_acc_valid, old_upd_acc_valid);
      compare("upd_acc_pair", new_upd_acc_pair, old_upd_acc_pair);
      compare("upd_acc_lag", new_upd_acc_lag, old_upd_acc_lag);
      compare("upd_acc_data", new_upd_acc_data, old_upd_acc_data);
      compare("upd_status", new_upd_status, old_upd_status);
      compare("edge_west_out", new_edge_west_out, old_edge_west_out);
      compare("edge_east_out", new_edge_east_out, old_edge_east_out);
      if (fail_offset == 0 || since_reset > fail_offset)
        compare("bist_fail", new_bist_fail, old_fails[fail_offset]);
      if (sample_offset == 0 || since_reset > sample_offset)
        compare("det_sample", new_det_sample, old_samples[sample_offset]);
      if ($isunknown({new_upd_acc_valid, new_upd_acc_pair, new_upd_acc_lag, new_upd_acc_data, new_upd_status,
                      new_edge_west_out, new_edge_east_out, new_bist_fail, new_det_sample}))
        unknown_cycles++;
    end
  end

  // SWAP COVERAGE
  int                 swaps;
  int                 near_writes;              // coefficient writes within NEAR_SWAP cycles of a swap
  int                 readout_words;
  int                 last_swap = -100;
  logic [NEAR_SWAP:1] recent_writes = '0;       // writes of the cycles before, latest in bit 1

  always @(negedge clk) begin
    if (comparing && rst_n) begin
      if (u_old.coef_swap === 1'b1) begin
        swaps++;
        last_swap = cycle;
        near_writes += $countones(recent_writes) + upd_coef_valid;
      end else if (upd_coef_valid && cycle - last_swap <= NEAR_SWAP) begin
        near_writes++;
      end
      recent_writes = {recent_writes[NEAR_SWAP-1:1], upd_coef_valid};
      if (new_upd_acc_valid)
        readout_words++;
    end
  end

  // STIMULUS
  bit        traffic;
  int        symbols;                           // valid symbols since the last reset
  int        gap_percent;
  int        gap_left;
  int        burst_lead;
  int        burst_left;
  int        resets;

  // Each field is redrawn with a chance of one in odds. A change later in the run redraws about
  // a quarter of them, so that most pairs keep their skew across a block boundary.
  function automatic logic [71:0] changed_skew(logic [71:0] skew, int odds);
    for (int field = 0; field < 9; field++) begin
      int magnitude = $urandom_range(MAX_SKEW);
      if ($urandom_range(odds - 1) == 0)
        skew[8*field +: 8] = $urandom_range(1) ? 8'(-magnitude) : 8'(magnitude);
    end
    return skew;
  endfunction

  task automatic start_block();
    gap_percent = $urandom_range(2) == 0 ? 0 : $urandom_range(1, 6);
    burst_lead = $urandom_range(4);
    if ($urandom_range(2) == 0)
      cfg_skew <= changed_skew(cfg_skew, 4);
  endtask

  task automatic drive();
    logic valid;

    // Symbols, held through gaps and reset
    valid = 1'b0;
    if (traffic && rst_n && !bist_mode) begin
      if (gap_left > 0)
        gap_left--;
      else if ($urandom_range(99) < gap_percent)
        gap_left = $urandom_range(11);
      else
        valid = 1'b1;
    end
    sym_valid <= valid;
    if (valid) begin
      if (symbols % BLOCK_SYMBOLS == 0)
        start_block();
      if (symbols % BLOCK_SYMBOLS == SWAP_INPUT - burst_lead)
        burst_left = BURST_LIMIT;
      if (symbols % BLOCK_SYMBOLS == SWAP_INPUT)
        burst_left = $urandom_range(8);
      sym_index <= 12'(symbols);
      symbols++;
    end
    eq_sample <= {$urandom(), $urandom(), $urandom()};
    eq_decision <= 8'($urandom());
    det_decision <= 8'($urandom());
    det_decision_valid <= !bist_mode && $urandom_range(19) != 0;
    edge_west_in <= 1'($urandom());
    edge_east_in <= 1'($urandom());

    // Coefficient writes, in every cycle from up to 4 symbols before symbol 3199 until up to 8
    // cycles after it, across the swap that follows it by two cycles
    upd_coef_valid <= burst_left > 0 || $urandom_range(15) == 0;
    if (burst_left > 0)
      burst_left--;
    upd_coef_pair <= 3'($urandom_range(7));
    upd_coef_lag <= 4'($urandom_range(TAPS - 1));
    upd_coef_enable <= 2'($urandom());
    upd_coef_data <= 24'($urandom());
    upd_status_clear <= $urandom_range(199) == 0;

    // Configuration
    if ($urandom_range(3999) == 0)
      cfg_skew <= changed_skew(cfg_skew, 4);
    if ($urandom_range(1999) == 0)
      cfg_target <= 30'($urandom());
    if ($urandom_range(1999) == 0)
      cfg_error_source <= 1'($urandom());
  endtask

  task automatic step();
    @(posedge clk);
    #(period_ns * 0.1);
    drive();
  endtask

  task automatic run_to(int total);
    while (symbols < total)
      step();
  endtask

  // The reset falls and rises 0.3 periods after an edge, and the source restarts at index 0.
  task automatic core_reset(int cycles);
    step();
    #(period_ns * 0.2);
    rst_n = 1'b0;
    repeat (cycles) step();
    #(period_ns * 0.2);
    rst_n = 1'b1;
    symbols = 0;
    gap_left = 0;
    burst_left = 0;
    resets++;
  endtask

  // MBIST
  // The controller's order: functional enables off, BIST_EN a few cycles later, the operations,
  // BIST_EN off after the last compare, and bist_mode off a few cycles after that.
  task automatic run_mbist();
    int         operations;
    logic       write;
    logic [7:0] pool [4];                       // addresses that are written and read again
    foreach (pool[i])
      pool[i] = 8'($urandom());
    operations = $urandom_range(40, 160);

    bist_mode <= 1'b1;
    bist_clear <= 1'b1;
    step();
    bist_clear <= 1'b0;
    repeat (2) step();
    bist_enable <= 1'b1;
    step();
    repeat (operations) begin
      write = $urandom_range(1);
      bist_write <= write;
      bist_read <= !write;
      bist_addr <= $urandom_range(1) ? pool[$urandom_range(3)] : 8'($urandom());
      bist_data <= 1'($urandom());
      step();
    end
    bist_write <= 1'b0;
    bist_read <= 1'b0;
    repeat (5) step();
    bist_enable <= 1'b0;
    repeat (3) step();
    bist_mode <= 1'b0;
    step();
  endtask

  // SEQUENCE
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    cfg_skew = changed_skew(cfg_skew, 1);
    cfg_target = 30'($urandom());
    traffic = 0;
    resets = 0;

    repeat (4) step();
    #(period_ns * 0.2);
    rst_n = 1'b1;
    repeat (20) step();

    // A stretch cut by a reset in mid-block
    traffic = 1;
    run_to($urandom_range(600, 2000));
    core_reset($urandom_range(2, 5));

    // A block and part of the next, then MBIST with the source stopped
    run_to(BLOCK_SYMBOLS + $urandom_range(200, 3800));
    traffic = 0;
    repeat ($urandom_range(5, 300)) step();
    run_mbist();
    repeat ($urandom_range(2, 40)) step();

    // Traffic on the macros as MBIST left them, then the reset that normally follows MBIST
    traffic = 1;
    run_to(symbols + $urandom_range(300, 1500));
    core_reset($urandom_range(2, 5));

    // Whole blocks with their swaps, then a reset in the cycles around a swap
    run_to(BLOCKS * BLOCK_SYMBOLS + SWAP_INPUT + $urandom_range(8));
    core_reset($urandom_range(2, 5));
    run_to($urandom_range(200, 600));
    traffic = 0;
    repeat (300) step();

    $display("NOTE seed %0d: %0d cycles, %0d core resets, %0d swaps, %0d coefficient writes near a swap, %0d readout words",
             seed, cycle, resets, swaps, near_writes, readout_words);
    $display("NOTE det_sample compared with release 1.2's of %0d cycles before", sample_offset);
    $display("NOTE bist_fail compared with release 1.2's of %0d cycles before", fail_offset);
    $display("NOTE %0d mismatches, %0d cycles with unknown outputs", mismatches, unknown_cycles);
    if (swaps < BLOCKS || near_writes == 0)
      $display("BENCH FAIL too few swaps or writes near them");
    else if (mismatches != 0)
      $display("BENCH FAIL %0d mismatches from cycle %0d", mismatches, first_mismatch);
    else
      $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(period_ns * 25 * BLOCK_SYMBOLS);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
