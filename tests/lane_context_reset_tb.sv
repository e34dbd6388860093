`timescale 1ns/1ps
module lane_context_reset_tb;
  import itc_pkg::*;

  localparam real STEP_NS = 0.05;
  localparam real SHORTEST_PATH_NS = 0.2;
  localparam real LONGEST_PATH_SHARE = 0.8;    // of the core period
  localparam int  PIN_BITS = 42;               // enable, write, address, write data
  localparam int  TARGET_WORD = 21;            // readout word whose write-back the reset meets
  localparam logic       CONFIG_DIRECTION = 1'b1;
  localparam logic [4:0] CONFIG_STEP = 5'd3;
  localparam logic [2:0] CONFIG_COUPLE = 3'd1;
`ifdef RELEASE_1_6
  localparam int RESET_EDGES = 0;              // the core reset asserts with the pin
`else
  localparam int RESET_EDGES = 7;              // the core reset asserts at the eighth edge after the pin falls
`endif

  // CLOCK
  real period_ns;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 6.45;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // RESET
  logic rst_n = 1'b0;
  logic core_rst_n;
  logic reset_hold;

`ifdef RELEASE_1_6
  itc_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  assign reset_hold = 1'b0;
`else
  logic reset_request;

  itc_core_reset_sync u_core_reset_sync (
    .clk           (clk),
    .async_rst_n   (rst_n),
    .reset_request (reset_request),
    .reset_hold    (reset_hold),
    .sync_rst_n    (core_rst_n)
  );
`endif

  // TIMEBASE
  logic        sym_valid;
  logic [11:0] sym_index;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sym_valid <= 1'b0;
      sym_index <= '0;
    end else begin
      sym_valid <= 1'b1;
      sym_index <= sym_index + {11'd0, sym_valid};
    end
  end

  // ACCUMULATOR READOUT
  // One word every 2 * SLOT_PERIOD symbols from just after the block start, lags within pairs,
  // in every block. The east group reads out the same word in the same cycle.
  logic [47:0] gradient[WORDS];
  logic [23:0] east_gradient[WORDS];
  logic        upd_acc_valid;
  logic [2:0]  upd_acc_pair;
  logic [3:0]  upd_acc_lag;
  logic [47:0] upd_acc_data;
  logic [23:0] east_readout_high;
  int          readout_word;
  int          readout_wait;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      upd_acc_valid <= 1'b0;
      upd_acc_pair <= '0;
      upd_acc_lag <= '0;
      upd_acc_data <= '0;
      east_readout_high <= '0;
      readout_word <= WORDS;
      readout_wait <= 0;
    end else begin
      upd_acc_valid <= 1'b0;
      if (sym_valid && sym_index == 12'(DELAY_SYMBOLS)) begin
        readout_word <= 0;
        readout_wait <= 1;
      end else if (readout_word < WORDS) begin
        if (readout_wait != 0) begin
          readout_wait <= readout_wait - 1;
        end else begin
          upd_acc_valid <= 1'b1;
          upd_acc_pair <= 3'(readout_word / TAPS);
          upd_acc_lag <= 4'(readout_word % TAPS);
          upd_acc_data <= gradient[readout_word];
          east_readout_high <= east_gradient[readout_word];
          readout_word <= readout_word + 1;
          readout_wait <= 2 * SLOT_PERIOD - 1;
        end
      end
    end
  end

  // LANE
  logic        upd_coef_valid;
  logic [2:0]  upd_coef_pair;
  logic [3:0]  upd_coef_lag;
  logic [1:0]  upd_coef_enable;
  logic [23:0] upd_coef_data;
  logic [11:0] result_high;
  logic        context_done;
  logic [23:0] context_read_data;
  logic        bist_fail;

  itc_lane u_lane (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (1'b0),
    .sym_valid          (sym_valid),
    .sym_index          (sym_index),
    .direction          (CONFIG_DIRECTION),
    .adapt              (1'b1),
    .step               (CONFIG_STEP),
    .couple             (CONFIG_COUPLE),
    .mbist_active       (1'b0),
`ifndef RELEASE_1_6
    .reset_hold         (reset_hold),
`endif
    .upd_acc_valid      (upd_acc_valid),
    .upd_acc_pair       (upd_acc_pair),
    .upd_acc_lag        (upd_acc_lag),
    .upd_acc_data       (upd_acc_data),
    .upd_coef_valid     (upd_coef_valid),
    .upd_coef_pair      (upd_coef_pair),
    .upd_coef_lag       (upd_coef_lag),
    .upd_coef_enable    (upd_coef_enable),
    .upd_coef_data      (upd_coef_data),
    .east_readout_high  (east_readout_high),
    .east_neighbor      (1'b1),
    .result_high        (result_high),
    .west_result_high   (12'h5a5),
    .context_start      (1'b0),
    .context_write      (1'b0),
    .context_address    (8'h00),
    .context_write_data (24'h0),
    .context_done       (context_done),
    .context_read_data  (context_read_data),
    .context_abort      (1'b0),
    .bist_enable        (1'b0),
    .bist_clear         (1'b0),
    .bist_write         (1'b0),
    .bist_read          (1'b0),
    .bist_addr          (8'h00),
    .bist_data          (1'b0),
    .bist_fail          (bist_fail)
  );

  // PIN FLOP INPUTS
  // Every D input of the memory pin flops settles on its own path, all within the core period,
  // and a pin flop with that delayed D takes what has arrived by the clock edge. A D that
  // arrives at the edge's own time lands after the clock event, so it counts as late.
  wire  [PIN_BITS-1:0] pin_next = {u_lane.write_data_next, u_lane.address_next, u_lane.write_next, u_lane.enable_next};
  logic [PIN_BITS-1:0] pin_arrived;
  real  pin_delay[PIN_BITS];

  for (genvar b = 0; b < PIN_BITS; b++) begin : g_pin
    always @(pin_next[b])
      pin_arrived[b] <= #(pin_delay[b]) pin_next[b];
  end

  function automatic string pin_name(int b);
    if (b == 0)
      return "enable";
    if (b == 1)
      return "write";
    if (b < 10)
      return $sformatf("address[%0d]", b - 2);
    return $sformatf("write_data[%0d]", b - 10);
  endfunction

  // MACRO ON THE DELAYED PINS
  // The macro writes at the edge after the pin flops take the write, as the RTL's macro does.
  logic [31:0] shadow[256];
  logic        shadow_enable = 1'b0;
  logic        shadow_write = 1'b0;
  logic [7:0]  shadow_address = '0;
  logic [31:0] shadow_data = '0;
  int          unknown_writes;

  always @(posedge clk) begin
    if (shadow_enable === 1'b1 && shadow_write === 1'b1) begin
      if ($isunknown(shadow_address))
        unknown_writes++;
      else
        shadow[shadow_address] = shadow_data;
    end
    {shadow_data, shadow_address, shadow_write, shadow_enable} = pin_arrived;
  end

  // WRITES ON THE ZERO-DELAY PINS
  logic [31:0] written[256][$];

  always @(posedge clk)
    if (u_lane.memory_enable === 1'b1 && u_lane.memory_write === 1'b1 && !$isunknown(u_lane.memory_address))
      written[u_lane.memory_address].push_back(u_lane.memory_write_data);

  // STIMULUS
  logic [31:0] preloaded[256];
  logic [7:0]  target_address;

  // The words go straight into the macro model's array, while the lane is idle.
  task automatic preload();
    foreach (preloaded[w]) begin
      u_lane.u_context.u_macro.memory[w] = preloaded[w];
      shadow[w] = preloaded[w];
      written[w].delete();
    end
    unknown_writes = 0;
  endtask

  task automatic wait_block_starts(int starts);
    int seen;
    seen = 0;
    while (seen < starts) begin
      @(posedge clk);
      if (sym_valid === 1'b1 && sym_index == 12'(DELAY_SYMBOLS))
        seen++;
    end
  endtask

  // Reset with the lane idle and preload before the first block start, then the reload block,
  // the skip block and the start of the step block
  task automatic power_up();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (12) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    while (core_rst_n !== 1'b1)
      @(posedge clk);
    repeat (2) @(posedge clk);
    preload();
    wait_block_starts(3);
  endtask

  // CALIBRATION
  // Edges from the step block's start to the edge at which the pin flops take the target's write-back
  int          capture_edges;
  logic [31:0] target_data;

  task automatic calibrate();
    power_up();
    capture_edges = 0;
    while (!(u_lane.enable_next === 1'b1 && u_lane.write_next === 1'b1 && u_lane.address_next === target_address)) begin
      @(posedge clk);
      capture_edges++;
      if (capture_edges > 400) begin
        $display("LANE_RESET FAIL no write-back of word 0x%02x in the step block", target_address);
        $finish;
      end
    end
    target_data = u_lane.write_data_next;
    repeat (4 * WORDS + 40) @(posedge clk);
  endtask

  // ONE TRIAL
  // rst_n falls OFFSET ns from the edge at which the core reset meets the target's write-back
  // (RESET_EDGES earlier on the pin), and is held for four core cycles.
  int trials;
  int torn_trials;
  int performed_trials;
  int dropped_trials;
  int errors;

  function automatic string word_name(logic [7:0] address);
    return $sformatf("word 0x%02x (direction %0d pair %0d lag %0d)", address, address[7], address[6:4], address[3:0]);
  endfunction

  function automatic bit legal(logic [7:0] address, logic [31:0] data);
    logic [31:0] writes[$];
    writes = written[address];
    if (data === preloaded[address])
      return 1;
    foreach (writes[i])
      if (data === writes[i])
        return 1;
    return 0;
  endfunction

  task automatic trial(real offset);
    int torn;
    string complete;

    power_up();
    #((capture_edges - RESET_EDGES) * period_ns + offset);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    while (core_rst_n !== 1'b1)
      @(posedge clk);
    repeat (6) @(posedge clk);

    trials++;
    torn = 0;
    complete = $sformatf("0x%08x to word 0x%02x", target_data, target_address);
    if (written[target_address].size() != 0)
      performed_trials++;
    else
      dropped_trials++;
    foreach (shadow[w]) begin
      if (!legal(w, shadow[w])) begin
        torn++;
        errors++;
        if (errors <= 20)
          $display("LANE_RESET torn write at rst_n %0.3f ns from the write-back edge: %s written 0x%08x, before 0x%08x, complete write-back %s",
                   offset, word_name(w), shadow[w], preloaded[w], complete);
      end
      if (!legal(w, u_lane.u_context.u_macro.memory[w])) begin
        torn++;
        errors++;
        if (errors <= 20)
          $display("LANE_RESET torn write in the zero-delay macro at rst_n %0.3f ns from the write-back edge: %s holds 0x%08x, before 0x%08x, complete write-back %s",
                   offset, word_name(w), u_lane.u_context.u_macro.memory[w], preloaded[w], complete);
      end
    end
    if (unknown_writes != 0) begin
      torn++;
      errors++;
      if (errors <= 20)
        $display("LANE_RESET write to an unknown address at rst_n %0.3f ns from the write-back edge", offset);
    end
    if (torn != 0)
      torn_trials++;
  endtask

  // SWEEP
  // The falls run from one and a half core periods before the target's pin edge to half a
  // period after it.
  initial begin
    int steps;
    real slowest;
    int first_bit;

    trials = 0;
    torn_trials = 0;
    performed_trials = 0;
    dropped_trials = 0;
    errors = 0;

    slowest = LONGEST_PATH_SHARE * period_ns;
    foreach (pin_delay[b])
      pin_delay[b] = $floor((SHORTEST_PATH_NS + (slowest - SHORTEST_PATH_NS) * $urandom_range(0, 1000) / 1000.0) * 1000.0 + 0.5) / 1000.0;
    for (int w = 0; w < 256; w++)
      preloaded[w] = {8'h00, 12'($urandom_range(0, 2047)) - 12'd1024, 12'($urandom_range(0, 2047)) - 12'd1024};
    for (int w = 0; w < WORDS; w++) begin
      gradient[w] = {24'($signed($urandom_range(0, 16383)) - 8192), 24'($signed($urandom_range(0, 16383)) - 8192)};
      east_gradient[w] = 24'($signed($urandom_range(0, 16383)) - 8192);
    end
    target_address = {CONFIG_DIRECTION, 3'(TARGET_WORD / TAPS), 4'(TARGET_WORD % TAPS)};

    first_bit = 0;
    foreach (pin_delay[b])
      if (pin_delay[b] < pin_delay[first_bit])
        first_bit = b;
    $display("LANE_RESET pin D paths %0.3f to %0.3f ns, enable %0.3f ns, write %0.3f ns, first %s %0.3f ns, core period %0.2f ns",
             SHORTEST_PATH_NS, slowest, pin_delay[0], pin_delay[1], pin_name(first_bit), pin_delay[first_bit], period_ns);

    calibrate();
    $display("LANE_RESET write-back of 0x%08x to %s taken by the pin flops %0d edges after the step block starts",
             target_data, word_name(target_address), capture_edges);

    steps = int'($ceil(2.0 * period_ns / STEP_NS));
    for (int step = 0; step < steps; step++)
      trial(step * STEP_NS - 1.5 * period_ns);

    $display("LANE_RESET %0d trials: write-back performed %0d, not performed %0d", trials, performed_trials, dropped_trials);
    if (performed_trials == 0 || dropped_trials == 0) begin
      $display("LANE_RESET FAIL the resets did not straddle the write-back of %s", word_name(target_address));
      errors++;
    end
    $display("LANE_RESET %0d trials, %0d torn", trials, torn_trials);
    if (errors == 0)
      $display("LANE_RESET PASS");
    else
      $display("LANE_RESET FAIL");
    $finish;
  end

endmodule
