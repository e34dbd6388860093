`timescale 1ns/1ps
module itc_tb;
  import itc_pkg::*;
  import itc_model_pkg::*;
  import itc_stimulus_pkg::*;

  localparam int MAX_SYMBOLS = 8 * BLOCK_SYMBOLS;
  localparam int DRIVE_CYCLES = 200000;
  localparam int RESET_RUN_CYCLES = 400000;     // the resets run takes some 310,000

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic [319:0] eq_sample = '0;
  logic [31:0]  eq_decision = '0;
  logic         eq_valid = 1'b0;
  logic [319:0] det_sample;
  logic         det_sample_valid;
  logic [31:0]  det_decision = '0;
  logic         det_decision_valid = 1'b0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [9:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

  itc_top dut (.*);

  // In test mode the scan clock drives both clock roots, so the bench follows it
  wire core_clk = test_mode ? scan_clk : clk;
  wire port_clk = test_mode ? scan_clk : reg_clk;

  // RUN SETTINGS
  string test;
  int seed;
  real period_ns;
  int errors;
  int shown;

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 6.45;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  localparam real PORT_PERIOD_NS = 20.0;

  initial begin
    #3.7;
    forever begin
      #(PORT_PERIOD_NS / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  bit scan_clock_on;

  initial begin
    #1.31;
    forever begin
      #20.0;
      if (scan_clock_on || scan_clk)
        scan_clk = ~scan_clk;
    end
  end

  task automatic fail(string message);
    errors++;
    if (shown < 20)
      $display("ERROR at %0t: %s", $time, message);
    shown++;
  endtask

  // MODEL AND STIMULUS
  itc_model model;
  itc_stimulus stimulus;

  typedef struct {
    int n;
    bit [319:0] cleaned;
    bit [31:0] detected;
    bit detected_valid;
    bit swap_visible;
  } expected_t;

  expected_t expected[$];
  int drive_cycle[MAX_SYMBOLS];                // core cycle of each driven symbol, a ring of MAX_SYMBOLS
  int stimulus_base;
  int cycle;

  // TRAFFIC CONTROL
  bit traffic;                                 // symbols may be driven
  int gap_mode;                                // 0 continuous, 1 random half, 2 single-cycle gaps
  bit drop_decisions;                          // some symbols get no det_decision_valid
  bit stray_decisions;                         // det_decision_valid in cycles with no symbol
  int output_delay;                            // input drive of symbol n+128 to det_sample of n, cycles
  int latency_worst;
  int outputs_seen;
  int swaps_seen;
  longint residual[32];                        // per-track error power of det_sample
  int residual_count;
  bit residual_on;

  int junk_drives;                             // valid cycles that the core, still in reset, must not take
  int valid_drives;                            // valid symbols driven since the core reset
  int symbol_at[64];                           // number of the valid symbol driven in a cycle, or -1
  bit mbist_stop;                              // MBIST started during traffic
  bit idle_in_reset;                           // eq_valid stays low while rst_n is low
  bit mbist_running;

  // MBIST STOP ON A COMPLETED WORD
  // Track r of the history packs symbol m at position (m + 3r) mod 32 of its word and completes
  // the word at position 31, the edge tracks 8 and 9 a cycle after the own ones. A word that the
  // last symbol before MBIST completes must be dropped, as its write would meet the rise of
  // BIST_EN. The core takes that last symbol a fixed number of edges after the START request
  // reaches it, and det_sample_valid falls with the internal valid, so a first timed MBIST
  // measures that delay and later ones hold symbols back until the one taken last completes a word.
  bit      stop_watch;                         // a timed MBIST start is under way
  int      last_output_edge;                   // last edge that raised det_sample_valid
  int      last_output_symbol;                 // number of the symbol taken at that edge
  int      stop_arrival;                       // first core edge after the port passes START on
  int      stop_delay = -1;                    // core edges from there to the last symbol taken
  int      aim_cycle = -1;                     // cycle whose symbol must complete a word
  bit      aim_edge;                           // the word is an edge track's
  realtime core_edge_time;

  function automatic int completing_track(int m);
    for (int r = 0; r < 10; r++)
      if ((m + 3 * r) % 32 == 31)
        return r;
    return -1;
  endfunction

  // Whether the symbol of this cycle may go, or is held back to move the aimed one onto a word
  function automatic bit aim_allows();
    int track;
    if (cycle > aim_cycle)
      return 1'b1;
    track = completing_track(valid_drives + aim_cycle - cycle);
    return track >= 0 && (track >= 8) == aim_edge;
  endfunction

  // DETECTOR
  bit [31:0] decision_next;
  bit decision_valid_next;

  // The windows run drives more symbols than the ring holds; a symbol is looked up at most
  // some 140 symbols after it was driven.
  function automatic int driven_at(int n);
    return drive_cycle[n % MAX_SYMBOLS];
  endfunction

  function automatic bit decision_present(int n);
    return !(drop_decisions && (n % 61 == 7));
  endfunction

  function automatic bit valid_now();
    case (gap_mode)
      1: return $urandom_range(1) == 1;
      2: return cycle % 9 != 4;
      default: return 1'b1;
    endcase
  endfunction

  task automatic drive_symbol();
    bit [319:0] samples;
    bit [31:0] decisions;
    bit [319:0] cleaned;
    expected_t entry;
    symbol_at[cycle % 64] = -1;
    if (junk_drives > 0) begin
      eq_sample <= {10{$urandom()}};
      eq_decision <= $urandom();
      eq_valid <= 1'b1;
      junk_drives--;
    end else if (traffic && mbist_stop) begin
      eq_sample <= {10{$urandom()}};
      eq_decision <= $urandom();
      eq_valid <= 1'b0;
      if (aim_allows()) begin
        eq_valid <= 1'b1;
        symbol_at[cycle % 64] = valid_drives;
        valid_drives++;
      end
    end else if (traffic && valid_now()) begin
      int m;
      symbol_at[cycle % 64] = valid_drives;
      valid_drives++;
      m = model.in_count;
      stimulus.symbol(stimulus_base + m, samples, decisions);
      eq_sample <= samples;
      eq_decision <= decisions;
      eq_valid <= 1'b1;
      drive_cycle[m % MAX_SYMBOLS] = cycle;
      if (model.push_input(samples, decisions)) begin
        entry.n = model.out_count;
        model.cancel(cleaned);
        entry.cleaned = cleaned;
        entry.detected = stimulus.bits[stimulus_base + entry.n];
        entry.detected_valid = decision_present(entry.n);
        entry.swap_visible = model.swap_visible;
        model.correlate(entry.detected, entry.detected_valid);
        expected.push_back(entry);
      end
    end else begin
      eq_sample <= {10{$urandom()}};
      eq_decision <= $urandom();
      eq_valid <= 1'b0;
    end
  endtask

  // CORE RESET TIMING
  // The core runs on after rst_n falls, until the core reset asserts at the eighth or ninth core
  // edge, so its outputs are not judged in those edges. The release takes nine edges.
  localparam int CORE_RESET_EDGES = 9;
  localparam int CORE_RELEASE_EDGES = 9;
  int  reset_lead_edges = CORE_RESET_EDGES;

  always @(negedge rst_n)
    reset_lead_edges = 0;

  // Compares det_sample of the previous edge; sets up the detector's answer
  task automatic check_output();
    decision_valid_next = 1'b0;
    decision_next = $urandom();
    if (det_sample_valid !== 1'b0 && det_sample_valid !== 1'b1 && rst_n) begin
      fail("det_sample_valid unknown");
      return;
    end
    if (reset_lead_edges < CORE_RESET_EDGES) begin
      expected.delete();
      return;
    end
    if (mbist_stop) begin
      expected.delete();
      if (mbist_running && det_sample_valid !== 1'b0)
        fail("det_sample_valid during or after MBIST");
      return;
    end
    if (det_sample_valid === 1'b1) begin
      expected_t entry;
      int delay;
      if (expected.size() == 0) begin
        fail("det_sample_valid with no symbol expected");
        return;
      end
      entry = expected.pop_front();
      delay = cycle - 1 - driven_at(entry.n + DELAY_SYMBOLS);
      if (output_delay < 0) begin
        output_delay = delay;
        $display("NOTE det_sample follows the input of symbol n+128 by %0d cycles", delay);
      end else if (delay != output_delay) begin
        fail($sformatf("symbol %0d: det_sample %0d cycles after its pushing input, expected %0d",
                       entry.n, delay, output_delay));
      end
      if (gap_mode == 0 && cycle - 1 - driven_at(entry.n) > latency_worst)
        latency_worst = cycle - 1 - driven_at(entry.n);
      if (det_sample !== entry.cleaned) begin
        for (int t = 0; t < 32; t++)
          if (det_sample[10*t +: 10] !== entry.cleaned[10*t +: 10]) begin
            fail($sformatf("symbol %0d (block %0d index %0d) track %0d: det_sample %0d, model %0d",
                           entry.n, entry.n / BLOCK_SYMBOLS, entry.n % BLOCK_SYMBOLS, t,
                           $signed(det_sample[10*t +: 10]), $signed(entry.cleaned[10*t +: 10])));
            break;
          end
      end else if (entry.swap_visible) begin
        swaps_seen++;
      end
      if (residual_on) begin
        for (int t = 0; t < 32; t++) begin
          int error;
          error = $signed(entry.cleaned[10*t +: 10]) - stimulus.target[0] * stimulus.level(t, stimulus_base + entry.n)
                  - stimulus.target[1] * stimulus.level(t, stimulus_base + entry.n - 1)
                  - stimulus.target[2] * stimulus.level(t, stimulus_base + entry.n - 2);
          residual[t] += error * error;
        end
        residual_count++;
      end
      outputs_seen++;
      decision_next = entry.detected;
      decision_valid_next = entry.detected_valid;
    end else if (expected.size() > 0 && output_delay >= 0
                 && cycle - 1 - driven_at(expected[0].n + DELAY_SYMBOLS) > output_delay) begin
      fail($sformatf("symbol %0d: no det_sample_valid", expected[0].n));
      void'(expected.pop_front());
    end
    if (stray_decisions && det_sample_valid !== 1'b1)
      decision_valid_next = $urandom_range(1);
  endtask

  // Outputs are judged from the second edge in the first reset on, because a netlist that
  // starts from random or all-ones state sees no reset edge and clears only at a clock edge.
  int  reset_edges = 0;

  initial begin
    cycle = 0;
    forever begin
      @(posedge core_clk);
      cycle++;
      core_edge_time = $realtime;
      if (!rst_n && reset_edges < 2)
        reset_edges++;
      if (reset_lead_edges < CORE_RESET_EDGES)
        reset_lead_edges++;
      if (reset_edges >= 2)
        check_output();
      if (stop_watch && det_sample_valid === 1'b1) begin
        last_output_edge = cycle - 1;
        last_output_symbol = symbol_at[(cycle - 2) % 64];
      end
      #(period_ns * 0.1);
      det_decision <= decision_next;
      det_decision_valid <= decision_valid_next;
      if (rst_n)
        drive_symbol();
      else begin
        valid_drives = 0;
        eq_valid <= $urandom_range(1) && !idle_in_reset;
        eq_sample <= {10{$urandom()}};
      end
    end
  end

  // REGISTER PORT
  int      ack_rises;                          // rising edges of reg_ack so far
  realtime ack_rise_time;
  realtime core_release_time;                  // last rising edge of rst_n

  always @(posedge reg_ack) begin
    ack_rises++;
    ack_rise_time = $realtime;
  end

  always @(posedge rst_n)
    core_release_time = $realtime;

  task automatic reg_access(bit write, int addr, bit [31:0] data, output bit [31:0] rdata);
    int wait_cycles;
    wait_cycles = 0;
    while (reg_ack !== 1'b0) begin
      @(posedge port_clk);
      wait_cycles++;
      if (wait_cycles > 4000) begin
        $display("BENCH FAIL reg_ack stuck high");
        $finish;
      end
    end
    #1;
    reg_addr = 10'(addr);
    reg_write = write;
    reg_wdata = write ? data : $urandom();
    @(posedge port_clk);
    #1;
    reg_req = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge port_clk);
      wait_cycles++;
      if (wait_cycles > 4000) begin
        $display("BENCH FAIL register access to 0x%03x not acknowledged", addr);
        $finish;
      end
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    #1;
    reg_req = 1'b0;
    reg_addr = $urandom();
    reg_wdata = $urandom();
  endtask

  task automatic reg_read_check(int addr, string name);
    bit [31:0] value;
    reg_access(0, addr, 0, value);
    if (!model.reg_known(addr)) begin
      if (addr == ADDR_CTX_DATA)
        fail($sformatf("read of %s before CTX_ADDR was written", name));
      else
        $display("NOTE read of %s (0x%03x) before its first write: 0x%08x, not compared", name, addr, value);
      return;
    end
    if (value !== model.reg_read(addr))
      fail($sformatf("read of %s (0x%03x): 0x%08x, model 0x%08x", name, addr, value, model.reg_read(addr)));
  endtask

  function automatic int input_index();
    return model.in_count % BLOCK_SYMBOLS;
  endfunction

  // Staged write; the bench keeps it away from input block boundaries
  task automatic config_write(int addr, bit [31:0] data);
    bit [31:0] unused;
    int earlier;
    int later;
    if (traffic)
      while (input_index() < 200 || input_index() > 3700)
        @(posedge core_clk);
    earlier = itc_model::staged_block(model.in_count);
    reg_access(1, addr, data, unused);
    later = itc_model::staged_block(model.in_count);
    if (earlier != later)
      fail($sformatf("staged write to 0x%03x crossed a block boundary", addr));
    model.reg_write(addr, data, later);
  endtask

  task automatic plain_write(int addr, bit [31:0] data);
    bit [31:0] unused;
    reg_access(1, addr, data, unused);
    model.reg_write(addr, data, 0);
  endtask

  // Context word of lane at {direction, k, j}; late when the lanes already read it this block
  task automatic context_write(int lane, int address, bit [23:0] data, bit late);
    bit [31:0] unused;
    plain_write(ADDR_CTX_ADDR, {22'h0, 2'(lane), 8'(address)});
    reg_access(1, ADDR_CTX_DATA, {8'h0, data}, unused);
    model.ctx_write({8'h0, data}, late);
  endtask

  task automatic context_check(int lane, int address);
    plain_write(ADDR_CTX_ADDR, {22'h0, 2'(lane), 8'(address)});
    reg_read_check(ADDR_CTX_DATA, $sformatf("context %0d/%02x", lane, address));
  endtask

  function automatic int canceller_block();
    return model.out_count / BLOCK_SYMBOLS;
  endfunction

  task automatic wait_symbols(int count);
    int target;
    target = model.in_count + count;
    while (model.in_count < target)
      @(posedge core_clk);
  endtask

  // Waits until the input reaches symbol index of a block
  task automatic wait_input(int symbol);
    while (model.in_count < symbol)
      @(posedge core_clk);
  endtask

  // RESETS
  // Each core reset moves the stimulus on by 1,000 symbols past the last one used. The resets
  // run does some 150 of them, so the base wraps to stay within the stimulus bits.
  function automatic void next_stimulus();
    stimulus_base = (stimulus_base + model.in_count + 1000) % MAX_SYMBOLS;
  endfunction

  task automatic core_reset_begin();
    traffic = 0;
    @(posedge core_clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    expected.delete();
    mbist_running = 0;
    next_stimulus();
    model.reset();
  endtask

  task automatic core_reset_end();
    repeat (2) @(posedge core_clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    repeat (10) @(posedge core_clk);
  endtask

  // The resets are high for the first edges and then fall, so that every flop sees a falling
  // reset, those behind a closed clock gate too, whatever state a netlist starts from. A reset
  // synchronizer that starts low must first be released by the clock before it can fall.
  task automatic power_up();
    repeat (3) @(posedge core_clk);
    repeat (3) @(posedge port_clk);
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (5) @(posedge port_clk);
    #2;
    reg_rst_n = 1'b1;
    @(posedge core_clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    repeat (10) @(posedge core_clk);
  endtask

  // MBIST
  int mbist_cycles;

  // START from an idle port, raised so that the port passes it on at least 0.2 ns away from a
  // core edge, since the core's synchronizer then takes it at a known edge
  task automatic timed_mbist_start();
    realtime arrival;
    real phase;
    int lead;
    int waited;
    while (reg_ack !== 1'b0)
      @(posedge port_clk);
    repeat (4) @(posedge port_clk);
    #1;
    reg_addr = ADDR_MBIST_CTRL;
    reg_write = 1'b1;
    reg_wdata = 32'h1;
    @(posedge port_clk);

    // Ten port cycles of lead leave room to hold back up to 28 symbols
    lead = 10;
    forever begin
      arrival = $realtime + (lead + 2) * PORT_PERIOD_NS;
      phase = (arrival - core_edge_time) - period_ns * $floor((arrival - core_edge_time) / period_ns);
      if (phase > 0.2 && phase < period_ns - 0.2)
        break;
      lead++;
    end
    stop_arrival = cycle + int'($floor((arrival - core_edge_time) / period_ns)) + 1;
    if (stop_delay >= 0)
      aim_cycle = stop_arrival + stop_delay - 1;
    last_output_edge = -1;
    last_output_symbol = -1;
    stop_watch = 1;
    repeat (lead) @(posedge port_clk);
    #1;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge port_clk);
      waited++;
      if (waited > 4000) begin
        $display("BENCH FAIL MBIST start not acknowledged");
        $finish;
      end
    end while (reg_ack !== 1'b1);
    #1;
    reg_req = 1'b0;
    reg_addr = $urandom();
    reg_wdata = $urandom();
    model.reg_write(ADDR_MBIST_CTRL, 32'h1, 0);
  endtask

  // The last symbol taken before a timed MBIST, against the first one's delay and the aim
  task automatic stop_check(string label);
    int track;
    int delay;
    stop_watch = 0;
    aim_cycle = -1;
    if (last_output_edge < 0 || last_output_symbol < 0) begin
      fail($sformatf("%s: no output or no symbol before MBIST to time the stop by", label));
      return;
    end
    delay = last_output_edge - stop_arrival;
    track = completing_track(last_output_symbol);
    $display("NOTE %s: last symbol %0d taken %0d core edges after START reached the core, %s", label,
             last_output_symbol, delay, track < 0 ? "completing no word" : $sformatf("completing a word of track %0d", track));
    if (stop_delay < 0)
      stop_delay = delay;
    else if (delay != stop_delay)
      fail($sformatf("%s: last symbol taken %0d core edges after START reached the core, %0d in the first MBIST",
                     label, delay, stop_delay));
    else if (track < 0 || (track >= 8) != aim_edge)
      fail($sformatf("%s: the last symbol taken completes no %s track's word", label, aim_edge ? "edge" : "own"));
  endtask

  task automatic run_mbist(bit [23:0] expected_fails, bit during_traffic, bit timed = 0);
    bit [31:0] value;
    int polls;
    int start_cycle;
    start_cycle = cycle;
    if (timed)
      timed_mbist_start();
    else
      plain_write(ADDR_MBIST_CTRL, 32'h1);
    reg_access(0, ADDR_MBIST_CTRL, 0, value);
    if (value[1] !== 1'b1 || value[0] !== 1'b0)
      fail($sformatf("MBIST_CTRL while running: 0x%08x", value));
    mbist_running = 1;

    // Requests that meet the test
    plain_write(ADDR_MBIST_CTRL, 32'h1);
    plain_write(ADDR_CTX_ADDR, 32'h005);
    reg_access(1, ADDR_CTX_DATA, 32'h00abcdef, value);
    reg_access(0, ADDR_CTX_DATA, 0, value);
    if (value !== 32'h0)
      fail($sformatf("CTX_DATA read during MBIST: 0x%08x", value));

    polls = 0;
    do begin
      repeat (8) @(posedge port_clk);
      reg_access(0, ADDR_MBIST_CTRL, 0, value);
      polls++;
      if (polls > 400) begin
        $display("BENCH FAIL MBIST never done");
        $finish;
      end
    end while (value[2] !== 1'b1);
    if (value[1] !== 1'b0)
      fail($sformatf("MBIST_CTRL after the test: 0x%08x", value));
    reg_access(0, ADDR_MBIST_CYCLES, 0, value);
    mbist_cycles = value;
    if (value == 0 || value > cycle - start_cycle)
      fail($sformatf("MBIST_CYCLES %0d against %0d cycles seen", value, cycle - start_cycle));
    reg_access(0, ADDR_MBIST_STATUS, 0, value);
    if (value !== {1'b1, 7'h0, expected_fails})
      fail($sformatf("MBIST_STATUS 0x%08x, expected 0x%08x", value, {1'b1, 7'h0, expected_fails}));
    else
      $display("NOTE MBIST_STATUS 0x%08x", value);
    if (during_traffic && outputs_seen == 0)
      fail("no output before MBIST");
  endtask

  // March C- ends with every word at zero, so a test leaves the context store clear
  task automatic clear_contexts();
    run_mbist(24'h0, 0);
    core_reset_begin();
    core_reset_end();
    foreach (model.context_store[g, a])
      model.context_store[g][a] = 32'h0;
  endtask

  task automatic write_settings(int error_source, int adapt, int step, int couple, int direction);
    config_write(ADDR_TARGET, {2'b0, 10'(stimulus.target[2]), 10'(stimulus.target[1]), 10'(stimulus.target[0])});
    config_write(ADDR_STEP, {21'h0, 3'(couple), 3'h0, 5'(step)});
    config_write(ADDR_CTRL, {29'h0, 1'(adapt), 1'(error_source), 1'(direction)});
  endtask

  task automatic write_skews(int pattern[$]);
    for (int p = 0; p < 31; p++)
      config_write(ADDR_SKEW + p, 32'(pattern[p % pattern.size()]));
  endtask

  // One context word per pair, so that every window has a coefficient
  task automatic seed_contexts(int direction);
    for (int lane = 0; lane < 4; lane++)
      for (int k = 0; k < 8; k++) begin
        int j;
        j = (5 * (8 * lane + k) + direction) % TAPS;
        context_write(lane, {direction[0], 3'(k), 4'(j)}, {12'($urandom_range(900) - 450), 12'($urandom_range(900) - 450)}, 0);
      end
  endtask

  task automatic residual_report(string label, int tracks[$], output longint power);
    power = 0;
    foreach (tracks[i])
      power += residual[tracks[i]];
    if (residual_count > 0)
      power = power / residual_count;
    $display("NOTE %s: error power %0d over %0d symbols", label, power, residual_count);
    foreach (residual[t])
      residual[t] = 0;
    residual_count = 0;
  endtask

  task automatic final_status_check();
    bit [31:0] value;
    reg_access(0, ADDR_STATUS, 0, value);
    if (value[3:0] !== 4'h0)
      fail($sformatf("WINDOW_MISS set: STATUS 0x%08x", value));
    if (value[7:4] !== model.decision_missing)
      fail($sformatf("DECISION_MISSING 0x%0x, model 0x%0x", value[7:4], model.decision_missing));
  endtask

  task automatic finish_run();
    repeat (200) @(posedge core_clk);
    if (expected.size() > 0 && traffic == 0)
      fail($sformatf("%0d symbols never left", expected.size()));
    if (model.blind_accesses > 0)
      fail($sformatf("%0d context accesses made before CTX_ADDR was written", model.blind_accesses));
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // WATCHDOG
  int watchdog_cycles;

  initial begin
    forever begin
      @(posedge core_clk);
      if (cycle > watchdog_cycles) begin
        $display("BENCH FAIL watchdog after %0d cycles", cycle);
        $finish;
      end
    end
  end

  // RUNS

  // Crosstalk from both neighbors at two lags around the window center
  task automatic realistic_crosstalk(int skews[$]);
    for (int t = 0; t < 32; t++) begin
      if (t < 31) begin
        stimulus.add_right_lag(t, skews[t % skews.size()], HALF_TAPS - 1, 4 + t % 5);
        stimulus.add_right_lag(t, skews[t % skews.size()], HALF_TAPS + 2, -2 - t % 3);
      end
      if (t > 0) begin
        stimulus.add_left_lag(t, skews[(t - 1) % skews.size()], HALF_TAPS, 3 + t % 4);
        stimulus.add_left_lag(t, skews[(t - 1) % skews.size()], 1, 2);
      end
    end
  endtask

  task automatic workload_run();
    int skews[$] = '{0, 16, -16, 8, -24, 32, 0, -8, 40};
    int first_cycle;
    int first_outputs;
    realistic_crosstalk(skews);
    clear_contexts();
    write_settings(0, 1, 8, 3, 0);
    write_skews(skews);
    $display("FIGURE traffic_start_ns %0d", int'($realtime));
    traffic = 1;
    wait_input(1000);
    first_cycle = cycle;
    first_outputs = outputs_seen;
    wait_input(4 * BLOCK_SYMBOLS + DELAY_SYMBOLS + SWAP_INDEX + 200);
    $display("FIGURE symbols_per_cycle %0d", 32 * (outputs_seen - first_outputs) / (cycle - first_cycle));
    $display("FIGURE traffic_end_ns %0d", int'($realtime));
    traffic = 0;
    repeat (200) @(posedge core_clk);
    $display("FIGURE latency_cycles %0d", latency_worst);
    if (swaps_seen == 0)
      fail("no coefficient update was seen on det_sample");
    else
      $display("FIGURE update_symbols %0d", SWAP_INDEX + 1);
    $display("NOTE %0d updates seen at symbol index %0d, %0d steps", swaps_seen, SWAP_INDEX, model.steps_done);
    final_status_check();
  endtask

  task automatic mbist_run();
    bit [23:0] fails;
    int fault_bit;
    bit stop_on_word;
    fails = 0;
    if ($value$plusargs("mbist_fault_bit=%d", fault_bit))
      fails[fault_bit] = 1'b1;
    stop_on_word = $test$plusargs("stop_on_word");
    write_settings(1, 0, 0, 0, 0);
    traffic = 1;
    wait_input(700);
    mbist_stop = 1;
    run_mbist(fails, 1, stop_on_word);
    if (stop_on_word)
      stop_check("first MBIST");
    $display("FIGURE mbist_cycles %0d", mbist_cycles);
    repeat (300) @(posedge core_clk);
    if (fails != 0)
      return;

    // Traffic after a core reset
    core_reset_begin();
    core_reset_end();
    mbist_stop = 0;
    foreach (model.context_store[g, a])
      model.context_store[g][a] = 32'h0;
    write_settings(1, 0, 0, 0, 0);
    traffic = 1;
    wait_input(600);

    // MBIST started on a symbol that completes an own track's word, then an edge track's
    if (stop_on_word)
      for (int kind = 0; kind < 2; kind++) begin
        aim_edge = kind;
        mbist_stop = 1;
        run_mbist(24'h0, 1, 1);
        stop_check(kind ? "MBIST on an edge track's word" : "MBIST on an own track's word");
        core_reset_begin();
        core_reset_end();
        mbist_stop = 0;
        foreach (model.context_store[g, a])
          model.context_store[g][a] = 32'h0;
        write_settings(1, 0, 0, 0, 0);
        traffic = 1;
        wait_input(600);
      end
    traffic = 0;
  endtask

  // Faults in several macros at once, with no traffic that they would disturb
  task automatic mbist_faults_run();
    int fault_bits;
    if (!$value$plusargs("mbist_fault_bits=%h", fault_bits))
      fail("mbist_fault_bits not given");
    run_mbist(24'(fault_bits), 0);
  endtask

  // CORE RESET DURING MBIST
  // The macros allow no access in the cycle before or after a change of BIST_EN. Their models
  // report such an access as an error, so each trial's way out of MBIST is judged there.
  localparam int MBIST_RESET_TRIALS = 6;
  localparam int MBIST_RUN_CYCLES = 2570;
  int ack_rise_cycle;                          // core cycle of the last reg_ack rise

  always @(posedge reg_ack)
    ack_rise_cycle = cycle;

  task automatic mbist_reset_run();
    int moments[MBIST_RESET_TRIALS];             // core cycles from the acknowledge of START
    int lengths[MBIST_RESET_TRIALS];             // core cycles with rst_n low
    int phases[MBIST_RESET_TRIALS];              // percent of a core cycle after the edge
    int moment;
    int length;
    real phase;
    int draw;

    // Drawn up front from a state of their own, since the bench's other draws depend on the
    // clock period
    if (!$value$plusargs("mbist_reset_seed=%d", draw))
      draw = seed;
    foreach (moments[trial]) begin
      moments[trial] = 19 + int'($unsigned($random(draw)) % 2537);
      lengths[trial] = 1 + int'($unsigned($random(draw)) % 8);
      phases[trial] = 10 + int'($unsigned($random(draw)) % 81);
    end

    idle_in_reset = 1;
    for (int trial = 0; trial < MBIST_RESET_TRIALS; trial++) begin
      moment = moments[trial];
      length = lengths[trial];
      phase = period_ns * phases[trial] / 100.0;
      $display("NOTE trial %0d: rst_n falls %0d core cycles and %0.2f ns after START is acknowledged, low for %0d cycle%s",
               trial, moment, phase, length, length == 1 ? "" : "s");

      // Reset in mid-test
      plain_write(ADDR_MBIST_CTRL, 32'h1);
      repeat (ack_rise_cycle + moment - cycle) @(posedge core_clk);
      #(phase);
      core_reset_now();
      #(length * period_ns);
      rst_n = 1'b1;
      repeat (CORE_RELEASE_EDGES + 2) @(posedge core_clk);
      reg_read_check(ADDR_MBIST_CTRL, $sformatf("MBIST_CTRL after the core reset of trial %0d", trial));

      // Complete test
      run_mbist(24'h0, 0);
      if (mbist_cycles != MBIST_RUN_CYCLES)
        fail($sformatf("trial %0d: MBIST_CYCLES %0d after the core reset, expected %0d", trial, mbist_cycles,
                       MBIST_RUN_CYCLES));
      core_reset_begin();
      core_reset_end();
    end
    idle_in_reset = 0;
  endtask

  task automatic gaps_run();
    int skews[$] = '{0, 0, 16, 16, 0, -16};
    longint power_before;
    longint power_after;
    stimulus.add_right_lag(12, skews[12 % 6], 2, 8);
    stimulus.add_left_lag(13, skews[12 % 6], TAPS - 1 - 2, 8);
    stimulus.add_right_lag(23, skews[23 % 6], HALF_TAPS, -6);
    stimulus.add_left_lag(24, skews[23 % 6], HALF_TAPS - 1, -6);
    clear_contexts();
    write_settings(0, 1, 7, 0, 0);
    write_skews(skews);
    gap_mode = 1;
    stray_decisions = 1;
    traffic = 1;
    wait_input(BLOCK_SYMBOLS + 300);
    drop_decisions = 1;
    residual_on = 1;
    wait_input(BLOCK_SYMBOLS + 1500);
    drop_decisions = 0;
    wait_input(2 * BLOCK_SYMBOLS + 400);
    residual_report("tracks 12, 13, 23, 24 before the first update", '{12, 13, 23, 24}, power_before);
    final_status_check();
    plain_write(ADDR_STATUS, 32'h8000_0000);
    final_status_check();
    gap_mode = 2;
    wait_input(4 * BLOCK_SYMBOLS + DELAY_SYMBOLS + SWAP_INDEX);
    residual_report("", '{12}, power_after);
    wait_input(4 * BLOCK_SYMBOLS + DELAY_SYMBOLS + SWAP_INDEX + 500);
    residual_report("tracks 12, 13, 23, 24 after three updates", '{12, 13, 23, 24}, power_after);
    if (power_after * 4 > power_before)
      fail("error power did not fall");
    if (model.coefficient_right(12, 2) < 400 || model.coefficient_left(13, TAPS - 3) < 400)
      fail($sformatf("lag 2 of tracks 12/13 did not converge: %0d %0d", model.coefficient_right(12, 2),
                     model.coefficient_left(13, TAPS - 3)));
    traffic = 0;
    repeat (200) @(posedge core_clk);
    final_status_check();
  endtask

  task automatic skew_run();
    int pattern[$] = '{-80, 0, 16, 16, 80, 80, 0, 0, -80, -80, 16, 0, -80, 80};
    int low[$] = '{-80};
    int high[$] = '{80};
    realistic_crosstalk(pattern);
    clear_contexts();
    seed_contexts(0);
    write_settings(1, 1, 4, 0, 0);
    write_skews(pattern);
    traffic = 1;
    wait_input(500);
    write_skews(low);
    wait_input(BLOCK_SYMBOLS + 500);
    write_skews(high);
    wait_input(2 * BLOCK_SYMBOLS + DELAY_SYMBOLS + SWAP_INDEX + 300);
    traffic = 0;
    repeat (200) @(posedge core_clk);
    final_status_check();
    reg_read_check(ADDR_SKEW + 5, "SKEW[5]");
  endtask

  task automatic converge_run();
    longint power_before;
    longint power_after;
    stimulus.add_right_lag(7, 0, 3, 8);
    stimulus.add_left_lag(8, 0, TAPS - 1 - 3, 8);
    stimulus.add_right_lag(15, 0, TAPS - 3, -6);
    stimulus.add_left_lag(16, 0, 2, -6);
    clear_contexts();
    seed_contexts(1);
    write_settings(0, 1, 7, 2, 0);
    traffic = 1;
    wait_input(BLOCK_SYMBOLS + DELAY_SYMBOLS);
    residual_on = 1;
    wait_input(2 * BLOCK_SYMBOLS);
    residual_report("tracks 7, 8, 15, 16 before the first update", '{7, 8, 15, 16}, power_before);

    // Direction change after two updates
    wait_input(3 * BLOCK_SYMBOLS + 300);
    config_write(ADDR_CTRL, 32'h5);
    wait_input(3 * BLOCK_SYMBOLS + DELAY_SYMBOLS + SWAP_INDEX + 10);
    residual_report("", '{7}, power_after);
    wait_input(4 * BLOCK_SYMBOLS);
    residual_report("tracks 7, 8, 15, 16 after two updates", '{7, 8, 15, 16}, power_after);
    if (power_after * 4 > power_before)
      fail("error power did not fall");
    if (model.coefficient_right(7, 3) < 400 || model.coefficient_left(8, TAPS - 4) < 400
        || model.coefficient_right(15, TAPS - 3) > -300 || model.coefficient_left(16, 2) > -300)
      fail($sformatf("boundary taps did not converge: %0d %0d %0d %0d", model.coefficient_right(7, 3),
                     model.coefficient_left(8, TAPS - 4), model.coefficient_right(15, TAPS - 3),
                     model.coefficient_left(16, 2)));
    context_check(0, {1'b0, 3'd7, 4'd3});
    context_check(1, {1'b0, 3'd7, 4'(TAPS - 3)});

    // Reload of direction 1, the skip block, then stepping again
    wait_input(5 * BLOCK_SYMBOLS + DELAY_SYMBOLS + SWAP_INDEX + 300);
    traffic = 0;
    repeat (200) @(posedge core_clk);
    context_check(0, {1'b0, 3'd7, 4'd3});
    context_check(0, {1'b1, 3'd7, 4'd3});
    final_status_check();
  endtask

  task automatic context_run();
    int skews[$] = '{8, -8, 24, 0, -40};
    int raced_lane[$];
    int raced_address[$];
    bit [31:0] raced_data[$];
    int step_block;
    int raced_early;
    int raced_late;
    raced_early = 0;
    raced_late = 0;
    realistic_crosstalk(skews);
    clear_contexts();
    seed_contexts(0);
    for (int k = 0; k < 8; k++)
      for (int j = 0; j < TAPS; j++)
        context_write(1, {1'b0, 3'(k), 4'(j)}, {12'($urandom_range(600) - 300), 12'($urandom_range(600) - 300)}, 0);
    write_settings(0, 1, 5, 1, 0);
    write_skews(skews);
    traffic = 1;

    // Context writes against the lanes' accesses of the step block
    step_block = 2;
    wait_input(step_block * BLOCK_SYMBOLS + DELAY_SYMBOLS - 60);
    for (int attempt = 0; attempt < 14; attempt++) begin
      int word;
      int lane;
      int position;
      bit [31:0] unused;
      bit [31:0] data;
      position = model.in_count - step_block * BLOCK_SYMBOLS - DELAY_SYMBOLS + 45;
      if (readout_index(WORDS - 1) < position)
        break;
      word = 0;
      while (readout_index(word) < position)
        word++;
      lane = attempt % 4;
      if (lane == 3 && word / TAPS == 7)
        lane = 2;
      if (raced_address.size() > 0 && raced_address[$] == {1'b0, 3'(word / TAPS), 4'(word % TAPS)})
        continue;
      data = {8'h0, 12'($urandom_range(400) - 200), 12'($urandom_range(400) - 200)};
      plain_write(ADDR_CTX_ADDR, {22'h0, 2'(lane), 1'b0, 3'(word / TAPS), 4'(word % TAPS)});
      reg_access(1, ADDR_CTX_DATA, data, unused);
      raced_lane.push_back(lane);
      raced_address.push_back({1'b0, 3'(word / TAPS), 4'(word % TAPS)});
      raced_data.push_back(data);
    end

    // Order of each write against its lane, from the word it left
    wait_input(step_block * BLOCK_SYMBOLS + DELAY_SYMBOLS + readout_index(WORDS - 1) + 100);
    foreach (raced_lane[i]) begin
      bit [31:0] value;
      bit [31:0] stepped;
      plain_write(ADDR_CTX_ADDR, {22'h0, 2'(raced_lane[i]), 8'(raced_address[i])});
      reg_access(0, ADDR_CTX_DATA, 0, value);
      stepped = model.step_preview(raced_lane[i], raced_address[i], raced_data[i]);
      if (value === stepped) begin
        model.ctx_write(raced_data[i], 0);
        raced_early++;
      end else if (value === raced_data[i]) begin
        model.ctx_write(raced_data[i], 1);
        raced_late++;
      end else begin
        fail($sformatf("context %0d/%02x written during its update: 0x%08x, neither 0x%08x nor stepped 0x%08x",
                       raced_lane[i], raced_address[i], value, raced_data[i], stepped));
        model.ctx_write(raced_data[i], 1);
      end
    end
    if (model.lanes_done)
      fail("the order of the context writes was found too late");
    $display("NOTE context writes during the update: %0d before the lane's read, %0d after its write-back",
             raced_early, raced_late);

    // Contexts after the step
    wait_input(step_block * BLOCK_SYMBOLS + DELAY_SYMBOLS + SWAP_INDEX + 300);
    traffic = 0;
    repeat (200) @(posedge core_clk);
    for (int i = 0; i < 16; i++) begin
      int lane;
      int k;
      lane = i % 4;
      k = (3 * i) % 8;
      if (lane == 3 && k == 7)
        k = 6;
      context_check(lane, {1'b0, 3'(k), 4'((5 * i) % TAPS)});
    end
    foreach (raced_lane[i])
      context_check(raced_lane[i], raced_address[i]);
    final_status_check();
  endtask

  // A register-port reset in mid-access, then an access in the first cycle after it
  task automatic port_reset_case(int index);
    bit [31:0] value;
    bit [31:0] earlier;
    bit [31:0] data;
    int addr;
    int kind;
    int lane;
    kind = index % 3;
    lane = index % 4;
    data = {8'h0, $urandom_range(24'hffffff)};
    plain_write(ADDR_CTX_ADDR, {22'h0, 2'(lane), 1'b1, 3'(index % 8), 4'(index % TAPS)});
    if (kind == 0) begin
      addr = ADDR_CTX_DATA;
    end else if (kind == 1) begin
      addr = ADDR_CTX_DATA;
      reg_access(0, ADDR_CTX_DATA, 0, earlier);
    end else begin
      addr = ADDR_STEP;
      data = {21'h0, 3'(index), 3'h0, 5'(3 + index)};
      earlier = model.reg_read(ADDR_STEP);
      while (input_index() < 200 || input_index() > 3600)
        @(posedge core_clk);
    end

    // Request, then the reset after a few cycles
    @(posedge port_clk);
    #1;
    reg_addr = 10'(addr);
    reg_write = kind != 0;
    reg_wdata = data;
    @(posedge port_clk);
    #1;
    reg_req = 1'b1;
    repeat (index % 4) @(posedge port_clk);
    #7;
    reg_rst_n = 1'b0;
    #3;
    reg_req = 1'b0;
    repeat (3) begin
      @(posedge port_clk);
      #1;
      if (reg_ack !== 1'b0)
        fail("reg_ack high during the register-port reset");
    end
    #4;
    reg_rst_n = 1'b1;

    // First cycle after the reset
    @(posedge port_clk);
    #1;
    reg_addr = ADDR_TARGET;
    reg_write = 1'b0;
    reg_req = 1'b1;
    do
      @(posedge port_clk);
    while (reg_ack !== 1'b1);
    value = reg_rdata;
    #1;
    reg_req = 1'b0;
    if (value !== model.reg_read(ADDR_TARGET))
      fail($sformatf("first read after the register-port reset: 0x%08x, TARGET 0x%08x", value,
                     model.reg_read(ADDR_TARGET)));
    reg_read_check(ADDR_CTX_ADDR, "CTX_ADDR after the register-port reset");

    // The abandoned write was performed whole or not at all
    if (kind == 1) begin
      reg_access(0, ADDR_CTX_DATA, 0, value);
      if (value === {8'h0, data[23:0]})
        model.ctx_write(data, 0);
      else if (value !== earlier)
        fail($sformatf("context write torn by the register-port reset: 0x%08x", value));
    end else if (kind == 2) begin
      reg_access(0, ADDR_STEP, 0, value);
      if (value === data)
        model.reg_write(ADDR_STEP, data, itc_model::staged_block(model.in_count));
      else if (value !== earlier)
        fail($sformatf("STEP after the register-port reset: 0x%08x", value));
    end
  endtask

  // CORE RESET IN THE MIDDLE OF A CONTEXT ACCESS
  // The context store and CTX_ADDR keep their contents across a core reset, and the flops that
  // drive the context memories' pins have no reset, so an access that the reset meets at most
  // repeats itself on the same word. rst_n falls at every core clock cycle from the request to
  // two cycles past its acknowledge, each at a phase away from the edges: 0.1 ns after an edge,
  // mid-cycle, or 0.1 ns before the next edge. The first and the last lie inside the setup and
  // hold window that the context memory model judges, where a pin moved by the reset would leave
  // unknown data.

  // Core reset from this moment, wherever it falls in the cycle; the bench and model follow it
  task automatic core_reset_now();
    rst_n = 1'b0;
    traffic = 0;
    expected.delete();
    next_stimulus();
    model.reset();
  endtask

  task automatic core_reset_release();
    repeat (2) @(posedge core_clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    repeat (10) @(posedge core_clk);
  endtask

  task automatic context_read(int lane, int address, output bit [31:0] value);
    plain_write(ADDR_CTX_ADDR, {22'h0, 2'(lane), 8'(address)});
    reg_access(0, ADDR_CTX_DATA, 0, value);
  endtask

  function automatic real reset_phase(int index);
    case (index % 3)
      0: return 0.1;
      1: return period_ns / 2.0;
      default: return period_ns - 0.1;
    endcase
  endfunction

  typedef enum int {DATA_WRITE, DATA_READ, ADDRESS_READ} context_access_t;

  function automatic string access_name(context_access_t kind);
    case (kind)
      DATA_WRITE: return "CTX_DATA write";
      DATA_READ: return "CTX_DATA read";
      default: return "CTX_ADDR read";
    endcase
  endfunction

  // Raises a context access once the port is idle, and returns at the first core clock edge after
  // the port passes it on, which the core performs a fixed number of core cycles later
  task automatic context_request(context_access_t kind, bit [31:0] data);
    repeat (4) @(posedge port_clk);
    #1;
    reg_addr = kind == ADDRESS_READ ? ADDR_CTX_ADDR : ADDR_CTX_DATA;
    reg_write = kind == DATA_WRITE;
    reg_wdata = data;
    @(posedge port_clk);
    #1;
    reg_req = 1'b1;
    repeat (2) @(posedge port_clk);
    @(posedge core_clk);
  endtask

  // Takes the acknowledge and read data of a raised request, then ends the handshake
  task automatic request_finish(string place, output bit [31:0] rdata);
    int waited;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(posedge port_clk);
      waited++;
      if (waited > 4000) begin
        $display("BENCH FAIL %s: never acknowledged", place);
        $finish;
      end
    end
    rdata = reg_rdata;
    #1;
    reg_req = 1'b0;
    reg_addr = $urandom();
    reg_wdata = $urandom();
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(posedge port_clk);
      waited++;
      if (waited > 4000) begin
        $display("BENCH FAIL %s: reg_ack stuck high", place);
        $finish;
      end
    end
    repeat (2) @(posedge port_clk);
  endtask

  // Data for a context write that differs from the target word and from context 0/00, and from
  // their complements
  function automatic bit [31:0] fresh_data(int lane, int address);
    bit [23:0] target;
    bit [23:0] first;
    bit [31:0] data;
    target = model.context_store[lane][address][23:0];
    first = model.context_store[0][0][23:0];
    do
      data = {8'ha5, 24'($urandom())};
    while (data[23:0] == target || data[23:0] == first || data[23:0] == ~target || data[23:0] == ~first);
    return data;
  endfunction

  // A context read must tell its word from context 0/00, where a read that lost CTX_ADDR lands
  task automatic distinct_target(int lane, int address);
    if (model.context_store[lane][address][23:0] == model.context_store[0][0][23:0])
      context_write(lane, address, ~model.context_store[0][0][23:0], 0);
  endtask

  // Context words that must keep their values, read back against the model
  task automatic words_check(string place, int check_lane[$], int check_address[$], output bit changed);
    bit [31:0] value;
    changed = 0;
    foreach (check_lane[i]) begin
      context_read(check_lane[i], check_address[i], value);
      if (value !== model.context_store[check_lane[i]][check_address[i]]) begin
        fail($sformatf("%s: context %0d/%02x 0x%08x, model 0x%08x", place, check_lane[i], check_address[i],
                       value, model.context_store[check_lane[i]][check_address[i]]));
        model.context_store[check_lane[i]][check_address[i]] = value;
        changed = 1;
      end
    end
  endtask

  // Read data of a context access against the model, which holds CTX_ADDR as written before it
  task automatic access_check(context_access_t kind, string place, bit [31:0] rdata, output bit wrong);
    int addr;
    wrong = 0;
    if (kind == DATA_WRITE)
      return;
    addr = kind == DATA_READ ? ADDR_CTX_DATA : ADDR_CTX_ADDR;
    if (rdata !== model.reg_read(addr)) begin
      fail($sformatf("%s: read 0x%08x, expected 0x%08x", place, rdata, model.reg_read(addr)));
      wrong = 1;
    end
  endtask

  int    access_trials[3];
  int    access_caught[3];                     // reset before reg_ack rose
  int    access_in_reset[3];                   // reg_ack rose while rst_n was low
  int    access_wrong[3];
  string wrong_trials[3];                      // cycles/phase of each wrong trial
  int    first_word_writes;                    // writes that landed in context 0/00
  int    first_cycle_trials;                   // accesses raised as a core reset ends
  int    first_cycle_wrong;

  // Context access of KIND with rst_n falling CYCLES core edges after the port passes the request
  // on, then PHASE ns. The access acts on the word that CTX_ADDR named when it was issued, and
  // reg_ack rises exactly once. Context 0/00, the target's neighbors, the same word of the next
  // lane and word 0 of its lane keep their values.
  task automatic reset_access_case(context_access_t kind, int cycles, real phase);
    int        lane;
    bit [7:0]  address;
    bit [31:0] data;
    bit [31:0] rdata;
    bit [31:0] value;
    int        check_lane[$];
    int        check_address[$];
    int        rises;
    bit        acked;
    bit        wrong;
    bit        changed;
    realtime   reset_time;
    string     place;
    lane = access_trials[kind] % GROUPS;
    address = {1'b1, 3'(2 + lane), 4'd2};
    place = $sformatf("core reset %0d cycles and %0.2f ns into a %s of context %0d/%02x",
                      cycles, phase, access_name(kind), lane, address);
    if (kind == DATA_READ)
      distinct_target(lane, address);
    data = fresh_data(lane, address);
    check_lane = '{lane, lane, (lane + 1) % GROUPS};
    check_address = '{address - 1, address + 1, address};
    if (lane != 0) begin
      check_lane.push_back(lane);
      check_address.push_back(0);
    end

    // Request, then the reset
    plain_write(ADDR_CTX_ADDR, {22'h0, 2'(lane), address});
    rises = ack_rises;
    context_request(kind, data);
    repeat (cycles) @(posedge core_clk);
    #(phase);
    acked = reg_ack === 1'b1;
    reset_time = $realtime;
    core_reset_now();
    core_reset_release();
    request_finish(place, rdata);
    access_trials[kind]++;
    if (!acked)
      access_caught[kind]++;

    // A reg_ack that rises while rst_n is low answers an access that the core finished before the
    // reset, because the done flag takes two port clock edges to cross and the reset is shorter.
    // Such an access was acknowledged by the core and does not wait for the reset to end.
    if (ack_rises - rises != 1) begin
      fail($sformatf("%s: reg_ack rose %0d times", place, ack_rises - rises));
    end else if (!acked && ack_rise_time < core_release_time) begin
      access_in_reset[kind]++;
      if (core_release_time - reset_time >= 2 * PORT_PERIOD_NS)
        fail($sformatf("%s: acknowledged at %0.2f ns inside a reset of %0.2f ns", place, ack_rise_time,
                       core_release_time - reset_time));
    end
    access_check(kind, place, rdata, wrong);
    if (kind == DATA_WRITE)
      model.ctx_write(data, 0);

    // Target and context 0/00
    context_read(lane, address, value);
    if (value !== model.context_store[lane][address]) begin
      fail($sformatf("%s: context %0d/%02x 0x%08x, expected 0x%08x", place, lane, address, value,
                     model.context_store[lane][address]));
      model.context_store[lane][address] = value;
      wrong = 1;
    end
    context_read(0, 0, value);
    if (value !== model.context_store[0][0]) begin
      fail($sformatf("%s: context 0/00 changed to 0x%08x from 0x%08x", place, value, model.context_store[0][0]));
      if (kind == DATA_WRITE && value === {8'h0, data[23:0]})
        first_word_writes++;
      model.context_store[0][0] = value;
      wrong = 1;
    end
    words_check(place, check_lane, check_address, changed);
    if (wrong || changed) begin
      access_wrong[kind]++;
      wrong_trials[kind] = {wrong_trials[kind], $sformatf(" %0d/%0.2f", cycles, phase)};
    end
  endtask

  task automatic reset_access_trials(context_access_t kind);
    int latency;
    int start;
    bit [31:0] rdata;
    bit wrong;

    // Core clock cycles from the request to its acknowledge, without a reset
    plain_write(ADDR_CTX_ADDR, {22'h0, 2'd1, 8'h31});
    context_request(kind, 32'h0012_3456);
    start = cycle;
    while (reg_ack !== 1'b1 && cycle - start < 1000)
      @(posedge core_clk);
    latency = cycle - start;
    request_finish($sformatf("%s without a reset", access_name(kind)), rdata);
    access_check(kind, $sformatf("%s without a reset", access_name(kind)), rdata, wrong);
    if (kind == DATA_WRITE)
      model.ctx_write(32'h0012_3456, 0);

    for (int cycles = 0; cycles <= latency + 2; cycles++)
      for (int p = 0; p < 3; p++)
        reset_access_case(kind, cycles, reset_phase(p));
    $display("NOTE core reset in a %s: %0d trials, acknowledge %0d cycles after the request", access_name(kind),
             access_trials[kind], latency);
    $display("NOTE   reset before reg_ack %0d, reg_ack inside the reset %0d, wrong %0d", access_caught[kind],
             access_in_reset[kind], access_wrong[kind]);
    if (access_wrong[kind] > 0)
      $display("NOTE   wrong at cycles/ns:%s", wrong_trials[kind]);
    if (kind == DATA_WRITE)
      $display("NOTE   writes that landed in context 0/00 %0d", first_word_writes);
    if (access_caught[kind] == 0 || access_caught[kind] == access_trials[kind])
      fail($sformatf("the core resets did not straddle the acknowledge of a %s", access_name(kind)));
  endtask

  // Context access raised in the first core cycle after a core reset ends, either just after
  // rst_n rises or just after the next core edge; the delay shifts the port clock against it
  task automatic first_access_case(context_access_t kind, int index);
    int        lane;
    bit [7:0]  address;
    bit [31:0] data;
    bit [31:0] rdata;
    bit [31:0] value;
    int        rises;
    bit        wrong;
    bit        changed;
    string     place;
    lane = (index + 1) % GROUPS;
    address = {1'b1, 3'(index % 8), 4'd1};
    place = $sformatf("%s of context %0d/%02x raised %s the core reset ends", access_name(kind), lane,
                      address, index % 2 ? "one core edge after" : "as");
    if (kind == DATA_READ)
      distinct_target(lane, address);
    data = fresh_data(lane, address);
    plain_write(ADDR_CTX_ADDR, {22'h0, 2'(lane), address});
    while (reg_ack !== 1'b0)
      @(posedge port_clk);
    #(3.1 * index);

    core_reset_begin();
    reg_addr = kind == ADDRESS_READ ? ADDR_CTX_ADDR : ADDR_CTX_DATA;
    reg_write = kind == DATA_WRITE;
    reg_wdata = data;
    repeat (2) @(posedge core_clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    if (index % 2)
      @(posedge core_clk);
    #0.1;
    rises = ack_rises;
    reg_req = 1'b1;
    request_finish(place, rdata);
    if (ack_rises - rises != 1)
      fail($sformatf("%s: reg_ack rose %0d times", place, ack_rises - rises));
    access_check(kind, place, rdata, wrong);
    if (kind == DATA_WRITE)
      model.ctx_write(data, 0);
    words_check(place, '{lane, 0}, '{address, 0}, changed);
    first_cycle_trials++;
    if (wrong || changed)
      first_cycle_wrong++;
  endtask

  // Every word of every lane through the register port
  task automatic context_store_check(string label);
    int differ;
    differ = 0;
    for (int lane = 0; lane < GROUPS; lane++)
      for (int address = 0; address < 256; address++) begin
        bit [31:0] value;
        context_read(lane, address, value);
        if (value !== model.context_store[lane][address]) begin
          fail($sformatf("context %0d/%02x %s: 0x%08x, model 0x%08x", lane, address, label, value,
                         model.context_store[lane][address]));
          model.context_store[lane][address] = value;
          differ++;
        end
      end
    $display("NOTE context store %s: %0d of %0d words differ from the model", label, differ, GROUPS * 256);
  endtask

  // Core reset in the step block's readout, while the lanes read and write back their context
  // words in lockstep, a word every 2P symbols. Each word then holds its old value or exactly
  // its stepped one, the stepped words are the first ones in readout order, the same number in
  // every lane, and the other direction's words are untouched. Lane FULL is read whole, the
  // others at word 0, at the last word and around the boundary that lane FULL shows; their
  // other words, like every word, are then checked on det_sample once reloaded.
  int lane_boundaries[$];

  task automatic reset_lane_write_case(int skews[$], int full, int word, int cycles, real phase);
    bit [31:0] old_word[GROUPS][WORDS];
    bit [31:0] stepped[GROUPS][WORDS];
    bit [31:0] seen[GROUPS][WORDS];
    bit        read[GROUPS][WORDS];
    bit [31:0] value;
    int        low;
    int        high;
    string     place;
    write_settings(0, 1, 5, 0, 0);
    write_skews(skews);
    traffic = 1;
    wait_input(2 * BLOCK_SYMBOLS + DELAY_SYMBOLS + 1);
    if (model.block_action != LANE_STEP) begin
      fail("the lanes do not step in the third block after a core reset");
      return;
    end
    for (int lane = 0; lane < GROUPS; lane++)
      for (int w = 0; w < WORDS; w++) begin
        bit [7:0] address;
        address = {1'b0, 3'(w / TAPS), 4'(w % TAPS)};
        read[lane][w] = 1'b0;
        old_word[lane][w] = model.context_store[lane][address];
        stepped[lane][w] = model.step_preview(lane, address, old_word[lane][w]);
        if (lane == GROUPS - 1 && w / TAPS == 7)
          stepped[lane][w] = 32'h0;
      end
    wait_input(2 * BLOCK_SYMBOLS + DELAY_SYMBOLS + readout_index(word));
    repeat (cycles) @(posedge core_clk);
    #(phase);
    core_reset_now();
    core_reset_release();

    place = $sformatf("core reset %0d cycles and %0.2f ns after readout word %0d of a step block",
                      cycles, phase, word);
    low = 0;
    high = WORDS;
    for (int pass = 0; pass < GROUPS; pass++) begin
      int lane;
      int first;
      int last;
      lane = (full + pass) % GROUPS;
      first = pass == 0 ? 0 : (low > 0 ? low - 1 : 0);
      last = pass == 0 ? WORDS - 1 : (high < WORDS ? high : WORDS - 1);
      for (int w = 0; w < WORDS; w++)
        if (w == 0 || w == WORDS - 1 || (w >= first && w <= last)) begin
          bit [7:0] address;
          address = {1'b0, 3'(w / TAPS), 4'(w % TAPS)};
          context_read(lane, address, value);
          seen[lane][w] = value;
          read[lane][w] = 1'b1;
          if (value !== old_word[lane][w] && value !== stepped[lane][w]) begin
            fail($sformatf("%s: context %0d/%02x 0x%08x, neither its old 0x%08x nor its stepped 0x%08x",
                           place, lane, address, value, old_word[lane][w], stepped[lane][w]));
          end else begin
            if (value !== old_word[lane][w] && w + 1 > low)
              low = w + 1;
            if (value !== stepped[lane][w] && w < high)
              high = w;
          end
        end
    end
    if (low > high) begin
      fail($sformatf("%s: the stepped words are not the first in readout order, as many in every lane", place));
      high = low;
    end
    lane_boundaries.push_back(low);
    for (int lane = 0; lane < GROUPS; lane++)
      for (int w = 0; w < WORDS; w++) begin
        bit [7:0] address;
        address = {1'b0, 3'(w / TAPS), 4'(w % TAPS)};
        if (read[lane][w])
          model.context_store[lane][address] = seen[lane][w];
        else
          model.context_store[lane][address] = w < low ? stepped[lane][w] : old_word[lane][w];
      end
    for (int lane = 0; lane < GROUPS; lane++)
      foreach (stepped[0][w])
        if (w == 0 || w == low) begin
          bit [7:0] address;
          address = {1'b1, 3'(w / TAPS), 4'(w % TAPS)};
          context_read(lane, address, value);
          if (value !== model.context_store[lane][address])
            fail($sformatf("%s: context %0d/%02x of the other direction changed to 0x%08x from 0x%08x",
                           place, lane, address, value, model.context_store[lane][address]));
          model.context_store[lane][address] = value;
        end
  endtask

  task automatic reset_access_sweep(int skews[$]);
    // Known words at and around each lane's target, and at word 0 of every lane
    for (int lane = 0; lane < GROUPS; lane++) begin
      bit [7:0] address;
      address = {1'b1, 3'(2 + lane), 4'd2};
      context_write(lane, 0, {12'($urandom_range(900) - 450), 12'($urandom_range(900) - 450)}, 0);
      for (int offset = -1; offset <= 1; offset++)
        context_write(lane, address + offset, {12'($urandom_range(900) - 450), 12'($urandom_range(900) - 450)}, 0);
    end

    // Register-port accesses
    for (int kind = DATA_WRITE; kind <= ADDRESS_READ; kind++)
      reset_access_trials(context_access_t'(kind));
    for (int index = 0; index < 4; index++)
      for (int kind = DATA_WRITE; kind <= ADDRESS_READ; kind++)
        first_access_case(context_access_t'(kind), index);
    $display("NOTE context accesses raised as a core reset ends: %0d, wrong %0d", first_cycle_trials, first_cycle_wrong);
    context_store_check("after the core resets in register accesses");

    // Lane write-backs: four words of the readout, on four successive edges of its rhythm of a
    // word every 2P cycles, which is 4 at TAPS 4
    if (readout_index(1) - readout_index(0) != 4)
      fail("the lane trials take readout words 4 cycles apart");
    lane_boundaries.delete();
    reset_lane_write_case(skews, 0, 9, 0, 0.1);
    reset_lane_write_case(skews, 1, 15, 0, period_ns - 0.1);
    reset_lane_write_case(skews, 2, 21, 2, 0.1);
    reset_lane_write_case(skews, 3, 27, 2, period_ns - 0.1);
    $display("NOTE core reset in a step block's readout: stepped words before the reset %p", lane_boundaries);
    foreach (lane_boundaries[i])
      if (lane_boundaries[i] == 0 || lane_boundaries[i] == WORDS)
        fail("a core reset in the readout found it not started or already over");

    // The contexts reloaded after the last reset, checked on det_sample against the model
    write_settings(0, 1, 5, 0, 0);
    write_skews(skews);
    traffic = 1;
    wait_input(DELAY_SYMBOLS + SWAP_INDEX + 300);
    traffic = 0;
    repeat (200) @(posedge core_clk);
    final_status_check();
    context_store_check("at the end of the run");
  endtask

  task automatic reset_write_run();
    int skews[$] = '{16, 0, -16, 40};
    realistic_crosstalk(skews);
    clear_contexts();
    seed_contexts(0);
    seed_contexts(1);
    reset_access_sweep(skews);
  endtask

  task automatic reset_run();
    int skews[$] = '{16, 0, -16, 40};
    bit [31:0] value;

    // CTX_ADDR from power-up
    reg_read_check(ADDR_CTX_ADDR, "CTX_ADDR");

    realistic_crosstalk(skews);
    clear_contexts();
    seed_contexts(0);
    seed_contexts(1);
    write_settings(0, 1, 5, 0, 0);
    write_skews(skews);
    traffic = 1;
    wait_input(300);
    for (int i = 0; i < 6; i++)
      port_reset_case(i);

    // Core reset while a write is acknowledged
    wait_input(BLOCK_SYMBOLS + 1900);
    @(posedge port_clk);
    #1;
    reg_addr = ADDR_CTRL;
    reg_write = 1'b1;
    reg_wdata = 32'h3;
    @(posedge port_clk);
    #1;
    reg_req = 1'b1;
    do
      @(posedge port_clk);
    while (reg_ack !== 1'b1);
    core_reset_begin();
    repeat (6) begin
      @(posedge port_clk);
      if (reg_ack !== 1'b1)
        fail("reg_ack fell during the core reset");
    end
    #1;
    reg_req = 1'b0;
    do
      @(posedge port_clk);
    while (reg_ack !== 1'b0);

    // A request that waits for the end of the core reset
    #1;
    reg_addr = ADDR_SKEW + 3;
    reg_wdata = 32'h10;
    @(posedge port_clk);
    #1;
    reg_req = 1'b1;
    repeat (4) begin
      @(posedge port_clk);
      if (reg_ack !== 1'b0)
        fail("register access performed during the core reset");
    end
    #1;
    rst_n = 1'b1;
    do
      @(posedge port_clk);
    while (reg_ack !== 1'b1);
    #1;
    reg_req = 1'b0;
    model.reg_write(ADDR_SKEW + 3, 32'h10, 0);
    reg_read_check(ADDR_CTRL, "CTRL after the core reset");
    reg_read_check(ADDR_SKEW + 3, "SKEW[3] written across the core reset");
    reg_read_check(ADDR_STEP, "STEP after the core reset");

    // Traffic again, up to the first update after the reset
    write_settings(0, 1, 5, 0, 0);
    write_skews(skews);
    traffic = 1;
    wait_input(2 * BLOCK_SYMBOLS + DELAY_SYMBOLS + SWAP_INDEX + 300);
    traffic = 0;
    repeat (200) @(posedge core_clk);
    reg_read_check(ADDR_ID, "ID");
    reg_read_check(ADDR_TARGET, "TARGET");
    reg_read_check(ADDR_CTX_ADDR, "CTX_ADDR across the core resets");
    reg_read_check(ADDR_MBIST_CTRL, "MBIST_CTRL");
    reg_read_check(12'h00c, "an unmapped address");
    plain_write(12'h00c, 32'hffffffff);
    reg_read_check(12'h00c, "an unmapped address after a write");
    context_check(1, {1'b0, 3'd2, 4'd0});
    final_status_check();

    // Core resets in the middle of context accesses, by the register port and by the lanes
    reset_access_sweep(skews);
  endtask

  // REGISTER-PORT RESET WHILE A CONTEXT WRITE WAITS FOR ITS SLOT
  // A CTX_DATA write to lane 0 is raised while the lane reads out a step, so it waits in the lane,
  // and reg_rst_n falls before its slot comes. The write is abandoned and never acknowledged, and
  // the word keeps its value. The readout must not see the reset, which the coefficients in use
  // after this block's update and the next one show on det_sample.
  localparam bit [7:0] PENDING_WORD = 8'h80;
  int pending_write_swaps = -1;                // updates seen on det_sample before the resets

  task automatic pending_write_trial(int index, bit [31:0] data);
    int rises;
    @(posedge port_clk);
    #1;
    reg_addr = ADDR_CTX_DATA;
    reg_write = 1'b1;
    reg_wdata = data;
    wait_input(2 * BLOCK_SYMBOLS + index);
    if (model.block_action != LANE_STEP)
      fail("the CTX_DATA write before the register-port reset is not raised in a step block");
    rises = ack_rises;
    @(posedge port_clk);
    #1;
    reg_req = 1'b1;

    // Reset four port cycles later, for three cycles; the master drops reg_req in it
    repeat (4) @(posedge port_clk);
    #1;
    if (ack_rises != rises)
      fail($sformatf("CTX_DATA write of 0x%06x raised at input index %0d acknowledged before the register-port reset",
                     data, index));
    reg_rst_n = 1'b0;
    #3;
    reg_req = 1'b0;
    repeat (3) @(posedge port_clk);
    #1;
    reg_rst_n = 1'b1;
  endtask

  // The abort lasts three core cycles and lane 0 writes back a word every four, so the second write
  // comes 50 symbols later, which moves its reset by about two cycles against that rhythm. One of
  // the two resets then meets a write-back at either period.
  task automatic pending_write_reset_case(int index);
    bit [31:0] value;
    int rises;
    context_write(0, PENDING_WORD, 24'h111111, 0);
    rises = ack_rises;
    pending_write_trial(index, 32'h00ab_cdef);
    pending_write_trial(index + 50, 32'h005a_5a5a);

    // After the readout
    wait_input(2 * BLOCK_SYMBOLS + DELAY_SYMBOLS + readout_index(WORDS - 1) + 100);
    if (ack_rises != rises)
      fail("reg_ack rose for a CTX_DATA write abandoned by the register-port reset");
    pending_write_swaps = swaps_seen;
    context_read(0, PENDING_WORD, value);
    if (value !== model.context_store[0][PENDING_WORD]) begin
      fail($sformatf("CTX_DATA write abandoned by the register-port reset was performed: context 0/%02x 0x%08x, model 0x%08x",
                     PENDING_WORD, value, model.context_store[0][PENDING_WORD]));
      model.context_store[0][PENDING_WORD] = value;
    end
  endtask

  // TARGET and ERROR_SOURCE changed in mid-traffic while the lanes step
  task automatic target_run();
    int skews[$] = '{0, 8, -8, 24, -16};
    int pending_index;
    realistic_crosstalk(skews);
    clear_contexts();
    seed_contexts(0);
    write_settings(1, 1, 5, 0, 0);
    write_skews(skews);
    traffic = 1;
    wait_input(1200);
    config_write(ADDR_TARGET, {2'b0, 10'(-30), 10'(150), 10'(90)});
    wait_input(BLOCK_SYMBOLS + 1500);
    config_write(ADDR_CTRL, 32'h4);
    config_write(ADDR_TARGET, {2'b0, 10'(60), 10'(-20), 10'(10)});
    if ($value$plusargs("reset_pending_write=%d", pending_index))
      pending_write_reset_case(pending_index);
    wait_input(2 * BLOCK_SYMBOLS + 900);
    config_write(ADDR_CTRL, 32'h6);
    config_write(ADDR_TARGET, {2'b0, 10'(stimulus.target[2]), 10'(stimulus.target[1]), 10'(stimulus.target[0])});
    wait_input(3 * BLOCK_SYMBOLS + DELAY_SYMBOLS + SWAP_INDEX + 400);
    traffic = 0;
    repeat (200) @(posedge core_clk);
    for (int i = 0; i < 8; i++)
      context_check(i % 4, {1'b0, 3'((5 * i) % 8), 4'((3 * i) % TAPS)});
    if (pending_write_swaps >= 0) begin
      if (swaps_seen < pending_write_swaps + 2)
        fail($sformatf("%0d of the two updates after the register-port reset seen on det_sample",
                       swaps_seen - pending_write_swaps));
      context_check(0, PENDING_WORD);
    end
    reg_read_check(ADDR_TARGET, "TARGET");
    reg_read_check(ADDR_CTRL, "CTRL");
    final_status_check();
  endtask

  // Skews that change every block, at half-rate random valid, so that many windows refill at once
  task automatic window_run();
    int pattern[$];
    int corners[$] = '{-80, -79, -49, -17, -1, 0, 1, 16, 31, 47, 79, 80};
    bit [31:0] value;
    realistic_crosstalk('{0});
    clear_contexts();
    seed_contexts(0);
    write_settings(1, 1, 6, 0, 0);
    for (int p = 0; p < 31; p++)
      pattern.push_back(corners[$urandom_range(corners.size() - 1)]);
    write_skews(pattern);
    gap_mode = 1;
    traffic = 1;
    for (int block = 0; block < 8; block++) begin
      wait_input(block * BLOCK_SYMBOLS + 250);
      pattern.delete();
      case (block)
        1: pattern = '{-80};
        2: pattern = '{80};
        3: pattern = '{80, -80};
        4: pattern = '{2};
        5: pattern = '{1, 34, -63};
        6: pattern = '{1, 2};
        default:
          for (int p = 0; p < 31; p++)
            pattern.push_back($urandom_range(160) - 80);
      endcase
      gap_mode = block == 2 ? 0 : 1;
      write_skews(pattern);
      wait_input(block * BLOCK_SYMBOLS + 3000);
      reg_access(0, ADDR_STATUS, 0, value);
      if (value[3:0] !== 4'h0)
        fail($sformatf("WINDOW_MISS set in block %0d: STATUS 0x%08x", block, value));
    end
    wait_input(8 * BLOCK_SYMBOLS + 600);
    traffic = 0;
    repeat (200) @(posedge core_clk);
    final_status_check();
  endtask

  // Register-port reset of 2 ns between two clock edges, some time after a read request
  task automatic port_pulse_case(int delay_ns);
    bit [31:0] value;
    int wait_cycles;
    plain_write(ADDR_CTX_ADDR, {22'h0, 2'd2, 8'h13});
    @(posedge port_clk);
    #1;
    reg_addr = ADDR_CTX_DATA;
    reg_write = 1'b0;
    @(posedge port_clk);
    #1;
    reg_req = 1'b1;
    #(delay_ns);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    #2;
    reg_rst_n = 1'b1;

    // New read in the first cycle after the reset
    #1;
    reg_addr = ADDR_TARGET;
    reg_req = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge port_clk);
      wait_cycles++;
      if (wait_cycles > 4000) begin
        $display("BENCH FAIL no acknowledge after the register-port reset");
        $finish;
      end
    end while (reg_ack !== 1'b1);
    value = reg_rdata;
    #1;
    reg_req = 1'b0;
    if (value !== model.reg_read(ADDR_TARGET))
      fail($sformatf("read after a short register-port reset %0d ns into an access: 0x%08x, TARGET 0x%08x",
                     delay_ns, value, model.reg_read(ADDR_TARGET)));
  endtask

  // Read in the first port cycle after both resets end
  task automatic first_read_check(string label);
    int wait_cycles;
    #1;
    reg_addr = ADDR_ID;
    reg_write = 1'b0;
    reg_req = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge port_clk);
      wait_cycles++;
      if (wait_cycles > 4000) begin
        $display("BENCH FAIL no acknowledge of the first read %s", label);
        $finish;
      end
    end while (reg_ack !== 1'b1);
    if (reg_rdata !== model.reg_read(ADDR_ID))
      fail($sformatf("first read %s: 0x%08x", label, reg_rdata));
    #1;
    reg_req = 1'b0;
  endtask

  // Port clock edges from a request to its acknowledge, for a read of ID
  task automatic timed_read(bit from_idle, output int edges);
    if (from_idle) begin
      while (reg_ack !== 1'b0)
        @(posedge port_clk);
      repeat (2) @(posedge port_clk);
      #1;
    end
    reg_addr = ADDR_ID;
    reg_write = 1'b0;
    reg_req = 1'b1;
    edges = 0;
    do begin
      @(posedge port_clk);
      edges++;
      if (edges > 4000) begin
        $display("BENCH FAIL read of ID not acknowledged");
        $finish;
      end
    end while (reg_ack !== 1'b1);
    #1;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0)
      @(posedge port_clk);
    repeat (2) @(posedge port_clk);
    #1;
  endtask

  // REQUEST HELD ACROSS A REGISTER-PORT RESET
  // A request that is high when the port leaves reset is a new request, also one that was
  // performed before the reset, so the master drops reg_req while reg_rst_n is low. A STATUS
  // clear shows whether it was performed again: DECISION_MISSING is set anew while the request
  // stays high after its acknowledge, and only a clear performed after the reset takes it away.
  task automatic missing_decisions(string place);
    traffic = 1;
    drop_decisions = 1;
    wait_symbols(200);
    drop_decisions = 0;
    wait_symbols(300);
    if (model.decision_missing == 0)
      fail($sformatf("%s: no decision went missing", place));
  endtask

  task automatic held_request_case(bit hold);
    bit [31:0] value;
    int rises;
    int waited;
    string place;
    place = hold ? "STATUS clear held high across a register-port reset"
                 : "STATUS clear dropped in a register-port reset";
    missing_decisions(place);
    @(posedge port_clk);
    #1;
    reg_addr = ADDR_STATUS;
    reg_write = 1'b1;
    reg_wdata = 32'h8000_0000;
    @(posedge port_clk);
    #1;
    rises = ack_rises;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge port_clk);
      waited++;
      if (waited > 4000) begin
        $display("BENCH FAIL %s: never acknowledged", place);
        $finish;
      end
    end while (reg_ack !== 1'b1);
    model.reg_write(ADDR_STATUS, 32'h8000_0000, 0);
    missing_decisions(place);

    // Reset for three port cycles
    @(posedge port_clk);
    #1;
    reg_rst_n = 1'b0;
    if (!hold) begin
      #3;
      reg_req = 1'b0;
    end
    repeat (3) @(posedge port_clk);
    #1;
    reg_rst_n = 1'b1;

    // Performed once more when held, not at all when dropped
    if (hold) begin
      waited = 0;
      do begin
        @(posedge port_clk);
        waited++;
        if (waited > 100) begin
          $display("BENCH FAIL %s: not acknowledged after the reset", place);
          $finish;
        end
      end while (reg_ack !== 1'b1);
      model.reg_write(ADDR_STATUS, 32'h8000_0000, 0);
      #1;
      reg_req = 1'b0;
    end
    repeat (40) @(posedge port_clk);
    if (ack_rises - rises != (hold ? 2 : 1))
      fail($sformatf("%s: reg_ack rose %0d times, expected %0d", place, ack_rises - rises, hold ? 2 : 1));
    reg_access(0, ADDR_STATUS, 0, value);
    if (value[7:4] !== model.decision_missing)
      fail($sformatf("%s: DECISION_MISSING 0x%0x, expected 0x%0x", place, value[7:4], model.decision_missing));
  endtask

  task automatic test_mode_run();
    bit [31:0] value;
    int idle_edges;
    int reset_edges;
    int port_reset_trials;

    // Core reset release through the synchronizer: the cycles up to its ninth edge are not taken
    core_reset_begin();
    repeat (2) @(posedge core_clk);
    #(period_ns * 0.05);
    rst_n = 1'b1;
    junk_drives = CORE_RELEASE_EDGES;
    traffic = 1;
    wait_input(500);
    if ($test$plusargs("reset_held_request")) begin
      held_request_case(1);
      held_request_case(0);
      plain_write(ADDR_STATUS, 32'h8000_0000);
    end
    traffic = 0;
    repeat (200) @(posedge core_clk);

    // The register-port reset is released on the second port clock edge, and the port then waits
    // for done to pass its own synchronizer, so a read raised at once is acknowledged some four
    // edges later than one raised from idle. Three is asked, to leave one edge of margin. The
    // core's synchronizers add an edge or take one away with the phase of the two clocks, so
    // each further trial starts a port edge later than the one before.
    if (!$value$plusargs("port_reset_trials=%d", port_reset_trials))
      port_reset_trials = 1;
    for (int trial = 0; trial < port_reset_trials; trial++) begin
      repeat (trial) @(posedge port_clk);
      timed_read(1, idle_edges);
      reg_rst_n = 1'b0;
      repeat (3) @(posedge port_clk);
      #1;
      reg_rst_n = 1'b1;
      timed_read(0, reset_edges);
      $display("NOTE read of ID from idle %0d port clock edges, right after the port reset %0d", idle_edges, reset_edges);
      if (reset_edges < idle_edges + 3)
        fail($sformatf("read right after the register-port reset acknowledged too early, in trial %0d", trial));
    end

    // Short register-port resets against a read in progress
    config_write(ADDR_TARGET, 32'h0123_4567);
    context_write(2, 8'h13, 24'h5a5a5a, 0);
    for (int i = 0; i < 8; i++)
      port_pulse_case(20 * (i / 2 + 1) + ((i % 2) ? 12 : 3));

    // Test mode: the scan clock drives both domains, and the reset pins act directly
    core_reset_begin();
    reg_rst_n = 1'b0;
    scan_clock_on = 1;
    @(negedge scan_clk);
    test_mode = 1'b1;
    repeat (4) @(posedge core_clk);
    #0.3;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    first_read_check("in test mode");
    config_write(ADDR_TARGET, {2'b0, 10'(stimulus.target[2]), 10'(stimulus.target[1]), 10'(stimulus.target[0])});
    config_write(ADDR_SKEW + 4, 32'h10);
    config_write(ADDR_CTRL, 32'h2);
    context_write(1, 8'h21, 24'h3c3c3c, 0);
    context_check(1, 8'h21);
    reg_read_check(ADDR_SKEW + 4, "SKEW[4] in test mode");
    traffic = 1;
    wait_input(600);
    traffic = 0;
    repeat (200) @(posedge core_clk);
    final_status_check();

    // Register-port reset with the scan clock stopped: done must still pass its synchronizer afterwards
    timed_read(1, idle_edges);
    scan_clock_on = 0;
    #45;
    reg_rst_n = 1'b0;
    #5;
    reg_rst_n = 1'b1;
    #5;
    scan_clock_on = 1;
    timed_read(0, reset_edges);
    $display("NOTE read of ID in test mode from idle %0d edges, after a port reset with the clock stopped %0d",
             idle_edges, reset_edges);
    if (reset_edges < idle_edges + 1)
      fail("read after a port reset with the clock stopped acknowledged before done was seen");

    // Core reset in test mode with traffic from the first edge after it
    core_reset_begin();
    repeat (2) @(posedge core_clk);
    #0.3;
    rst_n = 1'b1;
    traffic = 1;
    wait_input(400);
    traffic = 0;
    repeat (200) @(posedge core_clk);
    reg_read_check(ADDR_TARGET, "TARGET after the core reset in test mode");

    // A context write that waits through a core reset in test mode, where rst_n acts directly:
    // it is performed once the reset ends (interface, Resets), in the first core cycles after
    // rst_n rises, and must land.
    context_write(2, 8'h47, 24'h5a0f33, 0);
    core_reset_begin();
    repeat (12) @(posedge core_clk);
    fork
      reg_access(1, ADDR_CTX_DATA, 32'h00a5c3e1, value);
      begin
        repeat (4) @(posedge port_clk);
        #0.3;
        rst_n = 1'b1;
      end
    join
    model.ctx_write(32'h00a5c3e1, 0);
    repeat (20) @(posedge core_clk);
    context_check(2, 8'h47);
  endtask

  task automatic run_test();
    case (test)
      "workload": workload_run();
      "mbist": begin
        mbist_run();
        if ($test$plusargs("mbist_reset_seed"))
          mbist_reset_run();
      end
      "mbist_fault": mbist_run();
      "mbist_faults": mbist_faults_run();
      "mbist_reset": mbist_reset_run();
      "gaps": gaps_run();
      "skew_change": skew_run();
      "crosstalk": converge_run();
      "context_access": context_run();
      "resets": reset_run();
      "reset_write": reset_write_run();
      "target_change": target_run();
      "windows": window_run();
      "test_mode": test_mode_run();
      default: fail($sformatf("unknown test %s", test));
    endcase
  endtask

  initial begin
    errors = 0;
    shown = 0;
    traffic = 0;
    gap_mode = 0;
    drop_decisions = 0;
    stray_decisions = 0;
    output_delay = -1;
    latency_worst = 0;
    outputs_seen = 0;
    swaps_seen = 0;
    residual_on = 0;
    residual_count = 0;
    mbist_stop = 0;
    mbist_running = 0;
    idle_in_reset = 0;
    junk_drives = 0;
    valid_drives = 0;
    stop_watch = 0;
    scan_clock_on = 0;
    stimulus_base = 0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("watchdog=%d", watchdog_cycles))
      watchdog_cycles = test == "resets" ? RESET_RUN_CYCLES : DRIVE_CYCLES;
    model = new();
    stimulus = new(3 * MAX_SYMBOLS, seed);
    foreach (residual[t])
      residual[t] = 0;
    power_up();
    run_test();
    finish_run();
  end

endmodule
