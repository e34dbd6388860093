`timescale 1ns/1ps
module register_port_reset_tb;

  localparam real PORT_PERIOD_NS = 20.0;
  localparam real SLOW_NS = 3.0;               // crossing bits on the long path
  localparam real FAST_NS = 0.3;               // the one bit on a short path
  localparam real STEP_NS = 0.05;
  localparam int  CROSSING_BITS = 45;          // request, alive, write, address, write data
  localparam logic [9:0]  ISSUED_ADDRESS = 10'h015;
  localparam logic [31:0] ISSUED_DATA = 32'h0000_0001;
  localparam logic [7:0]  SKEW_BEFORE = 8'h40;
  localparam logic [9:0]  CTX_ADDR_ADDRESS = 10'h008;
  localparam logic [9:0]  CONTEXT_SELECT = 10'h2aa;

  // CLOCKS
  real period_ns;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 6.45;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #3.7;
    forever begin
      #(PORT_PERIOD_NS / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // RESETS
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic core_rst_n;
  logic register_rst_n;

  itc_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  itc_reset_sync u_register_reset_sync (
    .clk         (reg_clk),
    .async_rst_n (reg_rst_n),
    .sync_rst_n  (register_rst_n)
  );

  // REGISTER CLOCK SIDE
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [9:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        core_idle;
  logic [31:0] read_data;
  logic        port_request;
  logic        port_alive;
  logic        hold_write;
  logic [9:0]  hold_address;
  logic [31:0] hold_write_data;

  itc_register_port u_register_port (
    .clk             (reg_clk),
    .rst_n           (register_rst_n),
    .scan_en         (1'b0),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .core_idle       (core_idle),
    .core_read_data  (read_data),
    .port_request    (port_request),
    .port_alive      (port_alive),
    .hold_write      (hold_write),
    .hold_address    (hold_address),
    .hold_write_data (hold_write_data)
  );

  // CROSSING
  // Every bit into the core has its own delay, all within the constrained core period.
  wire  [CROSSING_BITS-1:0] crossing_out = {hold_write_data, hold_address, hold_write, port_alive, port_request};
  logic [CROSSING_BITS-1:0] crossing_in;
  real  crossing_delay[CROSSING_BITS];
  int   fast_bit;

  for (genvar b = 0; b < CROSSING_BITS; b++) begin : g_crossing
    always @(crossing_out[b])
      crossing_in[b] <= #(crossing_delay[b]) crossing_out[b];
  end

  function automatic string crossing_name(int b);
    if (b == 0)
      return "port_request";
    if (b == 1)
      return "port_alive";
    if (b == 2)
      return "hold_write";
    if (b < 13)
      return $sformatf("hold_address[%0d]", b - 3);
    return $sformatf("hold_write_data[%0d]", b - 13);
  endfunction

  // CORE SIDE
  logic         block_activate = 1'b0;
  logic         cfg_direction;
  logic         cfg_error_source;
  logic         cfg_adapt;
  logic [4:0]   cfg_step;
  logic [2:0]   cfg_couple;
  logic [29:0]  cfg_target;
  logic [247:0] cfg_skew;
  logic         status_clear;
  logic         mbist_start;
  logic [3:0]   context_start;
  logic         context_write;
  logic [7:0]   context_address;
  logic [23:0]  context_write_data;
  logic [3:0]   context_done = '0;

  itc_register_file u_register_file (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (1'b0),
    .port_request       (crossing_in[0]),
    .port_alive         (crossing_in[1]),
    .port_write         (crossing_in[2]),
    .port_address       (crossing_in[12:3]),
    .port_write_data    (crossing_in[44:13]),
    .core_idle          (core_idle),
    .read_data          (read_data),
    .block_activate     (block_activate),
    .cfg_direction      (cfg_direction),
    .cfg_error_source   (cfg_error_source),
    .cfg_adapt          (cfg_adapt),
    .cfg_step           (cfg_step),
    .cfg_couple         (cfg_couple),
    .cfg_target         (cfg_target),
    .cfg_skew           (cfg_skew),
    .window_miss        (4'h0),
    .decision_missing   (4'h0),
    .status_clear       (status_clear),
    .mbist_start        (mbist_start),
    .mbist_active       (1'b0),
    .mbist_done         (1'b0),
    .mbist_fail         (24'h0),
    .mbist_cycles       (12'h0),
    .context_start      (context_start),
    .context_write      (context_write),
    .context_address    (context_address),
    .context_write_data (context_write_data),
    .context_done       (context_done),
    .context_read_data  (96'h0)
  );

  // Lanes answer a context access three core cycles after its start
  logic [3:0] context_busy[3] = '{default: '0};

  always @(posedge clk) begin
    context_busy[2] <= context_busy[1];
    context_busy[1] <= context_busy[0];
    context_busy[0] <= context_start;
    context_done <= context_busy[2];
  end

  // WHAT THE CORE PERFORMS
  string performed[$];

  always @(posedge clk) begin
    if (mbist_start === 1'b1)
      performed.push_back("MBIST_CTRL.START");
    if (status_clear === 1'b1)
      performed.push_back("STATUS clear");
    for (int lane = 0; lane < 4; lane++)
      if (context_start[lane] === 1'b1)
        performed.push_back($sformatf("CTX_DATA %s of lane %0d word 0x%02x data 0x%06x", context_write ? "write" : "read",
                                      lane, context_address, context_write_data));
  end

  // HANDSHAKE
  int errors;

  task automatic wait_ack(logic level, string place);
    int waited;
    waited = 0;
    while (reg_ack !== level) begin
      @(posedge reg_clk);
      waited++;
      if (waited > 200) begin
        $display("PORT_RESET FAIL %s: reg_ack never %0d", place, level);
        $finish;
      end
    end
  endtask

  task automatic port_write(logic [9:0] address, logic [31:0] data);
    wait_ack(1'b0, "write before the trial");
    @(posedge reg_clk);
    #1;
    reg_addr = address;
    reg_write = 1'b1;
    reg_wdata = data;
    @(posedge reg_clk);
    #1;
    reg_req = 1'b1;
    wait_ack(1'b1, "write before the trial");
    #1;
    reg_req = 1'b0;
    wait_ack(1'b0, "write before the trial");
  endtask

  task automatic both_resets();
    @(posedge reg_clk);
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (3) @(posedge reg_clk);
    #1;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
  endtask

  // ONE TRIAL
  // Both resets, SKEW[5] and CTX_ADDR set to known values, then the issued write of 0x1 to
  // SKEW[5]. reg_rst_n falls CYCLES core edges and PHASE ns after the first core edge that
  // follows the rise of port_request, and is held for three port cycles.
  int whole_trials;
  int none_trials;
  int torn_trials;

  task automatic trial(int cycles, real phase);
    logic [7:0] skew;
    string place;
    string torn;

    both_resets();
    port_write(ISSUED_ADDRESS, {24'h0, SKEW_BEFORE});
    port_write(CTX_ADDR_ADDRESS, {22'h0, CONTEXT_SELECT});
    repeat (4) @(posedge reg_clk);
    performed.delete();

    @(posedge reg_clk);
    #1;
    reg_addr = ISSUED_ADDRESS;
    reg_write = 1'b1;
    reg_wdata = ISSUED_DATA;
    @(posedge reg_clk);
    #1;
    reg_req = 1'b1;
    @(posedge port_request);
    @(posedge clk);
    #(cycles * period_ns + phase);
    reg_rst_n = 1'b0;
    #1;
    reg_req = 1'b0;
    repeat (3) @(posedge reg_clk);
    #1;
    reg_rst_n = 1'b1;
    repeat (8) @(posedge reg_clk);

    // Staged registers to the outputs
    @(posedge clk);
    #(period_ns * 0.2);
    block_activate = 1'b1;
    @(posedge clk);
    #(period_ns * 0.2);
    block_activate = 1'b0;
    @(posedge clk);

    torn = "";
    foreach (performed[i])
      torn = {torn, "; ", performed[i]};
    for (int p = 0; p < 31; p++) begin
      skew = cfg_skew[8*p +: 8];
      if (p == 5 && skew !== SKEW_BEFORE && skew !== ISSUED_DATA[7:0])
        torn = {torn, $sformatf("; SKEW[5] written 0x%02x", skew)};
      else if (p != 5 && skew !== 8'h0)
        torn = {torn, $sformatf("; SKEW[%0d] written 0x%02x", p, skew)};
    end
    if ({cfg_adapt, cfg_error_source, cfg_direction} !== 3'b0)
      torn = {torn, $sformatf("; CTRL written 0x%0x", {cfg_adapt, cfg_error_source, cfg_direction})};
    if (cfg_step !== '0 || cfg_couple !== '0)
      torn = {torn, $sformatf("; STEP written 0x%03x", {cfg_couple, 3'b0, cfg_step})};
    if (cfg_target !== '0)
      torn = {torn, $sformatf("; TARGET written 0x%08x", cfg_target)};
    if (context_address !== CONTEXT_SELECT[7:0])
      torn = {torn, $sformatf("; CTX_ADDR written, word 0x%02x", context_address)};

    place = $sformatf("reg_rst_n %0d core cycles and %0.2f ns after the first core edge past port_request", cycles, phase);
    if (torn != "") begin
      torn_trials++;
      errors++;
      if (errors <= 20)
        $display("PORT_RESET torn access at %s: %s, for the issued write of 0x%08x to SKEW[5] (0x%03x)", place,
                 torn.substr(2, torn.len() - 1), ISSUED_DATA, ISSUED_ADDRESS);
    end else if (cfg_skew[8*5 +: 8] === ISSUED_DATA[7:0]) begin
      whole_trials++;
    end else begin
      none_trials++;
    end
  endtask

  // SWEEP
  initial begin
    int steps;
    errors = 0;
    whole_trials = 0;
    none_trials = 0;
    torn_trials = 0;
    if (!$value$plusargs("fast_bit=%d", fast_bit))
      fast_bit = 7;                            // hold_address[4]
    foreach (crossing_delay[b])
      crossing_delay[b] = b == fast_bit ? FAST_NS : SLOW_NS;
    $display("PORT_RESET %s on %0.1f ns, every other crossing bit on %0.1f ns, core period %0.2f ns",
             crossing_name(fast_bit), FAST_NS, SLOW_NS, period_ns);

    steps = int'($ceil(period_ns / STEP_NS));
    for (int cycles = 0; cycles < 3; cycles++)
      for (int step = 0; step < steps; step++)
        trial(cycles, step * STEP_NS);

    $display("PORT_RESET %0d trials: performed whole %0d, not performed %0d, torn %0d",
             whole_trials + none_trials + torn_trials, whole_trials, none_trials, torn_trials);
    if (whole_trials == 0 || none_trials == 0) begin
      $display("PORT_RESET FAIL the resets did not straddle the core's copy of the access");
      errors++;
    end
    if (errors == 0)
      $display("PORT_RESET PASS");
    else
      $display("PORT_RESET FAIL %0d torn accesses", torn_trials);
    $finish;
  end

endmodule
