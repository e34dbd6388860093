`timescale 1ns/1ps
module four_state_top_tb;

  localparam realtime CLK_HALF = 3.225;      // 155 MHz
  localparam realtime REG_CLK_HALF = 10.0;   // 50 MHz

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

  // CLOCKS
  always #(CLK_HALF) clk = ~clk;

  initial begin
    #3.7;
    forever #(REG_CLK_HALF) reg_clk = ~reg_clk;
  end

  // CHECK
  // Control outputs are sampled mid-cycle of their own clock from check_start_ns on.
  realtime check_start;
  int      core_checks;
  int      register_checks;
  int      unknowns;
  int      data_unknown_cycles;
  int      output_symbols;
  int      unknown_symbols;

  int      unknowns_by_signal [string];

  task automatic report_unknown(string name, logic [63:0] value);
    unknowns++;
    if (!unknowns_by_signal.exists(name)) begin
      unknowns_by_signal[name] = 0;
      $display("FOUR_STATE X on %s (%h) first at %0t", name, value, $realtime);
    end
    unknowns_by_signal[name]++;
  endtask

  always @(negedge clk) begin
    if ($realtime >= check_start) begin
      core_checks++;
      if ($isunknown(det_sample_valid))
        report_unknown("det_sample_valid", 64'(det_sample_valid));
      if ($isunknown(scan_out))
        report_unknown("scan_out", 64'(scan_out));
      if (det_sample_valid === 1'b1)
        output_symbols++;
      if (det_sample_valid === 1'b1 && $isunknown(det_sample))
        unknown_symbols++;
      if ($isunknown(det_sample))
        data_unknown_cycles++;
    end
  end

  always @(negedge reg_clk) begin
    if ($realtime >= check_start) begin
      register_checks++;
      if ($isunknown(reg_ack))
        report_unknown("reg_ack", 64'(reg_ack));
      if ($isunknown(reg_rdata))
        report_unknown($sformatf("reg_rdata with reg_ack %b", reg_ack), 64'(reg_rdata));
    end
  end

  // DETECTOR
  // The decision of a sample launched at edge L is captured at L + 2 with its valid.
  always @(posedge clk) begin
    det_decision_valid <= det_sample_valid === 1'b1;
    det_decision <= $urandom();
  end

  // TRAFFIC
  logic traffic = 1'b0;

  always @(posedge clk) begin
    if (traffic) begin
      eq_valid <= $urandom_range(3) != 0;
      for (int word = 0; word < 10; word++)
        eq_sample[32 * word +: 32] <= $urandom();
      eq_decision <= $urandom();
    end else begin
      eq_valid <= 1'b0;
      eq_sample <= '0;
      eq_decision <= '0;
    end
  end

  // REGISTER PORT
  task automatic register_access(input bit write, input bit [9:0] address, input bit [31:0] data,
                                 output logic [31:0] read_data);
    @(posedge reg_clk);
    #1;
    reg_addr = address;
    reg_write = write;
    reg_wdata = data;
    @(posedge reg_clk);
    #1;
    reg_req = 1'b1;
    for (int wait_cycles = 0; reg_ack !== 1'b1; wait_cycles++) begin
      if (wait_cycles > 2000)
        $fatal(1, "FOUR_STATE FAIL: no acknowledge at address 0x%03x", address);
      @(posedge reg_clk);
    end
    read_data = reg_rdata;
    #1;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0)
      @(posedge reg_clk);
  endtask

  // SEQUENCE
  realtime reset_start;
  int      seed;

  initial begin
    logic [31:0] value;

    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    // A reset applied after the check has started must fail the run.
    if (!$value$plusargs("reset_start_ns=%f", reset_start))
      reset_start = 10.0;
    check_start = 150.0;

    // RESET
    #(reset_start);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    #2;
    reg_rst_n = 1'b1;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    $display("FOUR_STATE resets released at %0t, checks from %0t", $realtime, check_start);

    // IDLE AND TRAFFIC
    repeat (50) @(posedge clk);
    // Past the first block, so that the lanes take a readout.
    traffic = 1'b1;
    repeat (6000) @(posedge clk);

    // REGISTER ACCESSES
    register_access(0, 10'h000, 32'h0, value);
    $display("FOUR_STATE ID 0x%08x", value);
    register_access(1, 10'h001, 32'h5, value);
    register_access(0, 10'h001, 32'h0, value);
    register_access(1, 10'h010, 32'h10, value);
    register_access(1, 10'h008, 32'h105, value);
    register_access(1, 10'h009, 32'h00abcdef, value);
    register_access(0, 10'h009, 32'h0, value);
    $display("FOUR_STATE CTX_DATA 0x%08x", value);
    register_access(0, 10'h004, 32'h0, value);
    repeat (200) @(posedge clk);

    // MBIST
    traffic = 1'b0;
    register_access(1, 10'h005, 32'h1, value);
    for (int polls = 0; ; polls++) begin
      register_access(0, 10'h005, 32'h0, value);
      if (value[2] === 1'b1)
        break;
      if (polls > 400)
        $fatal(1, "FOUR_STATE FAIL: MBIST never done");
      repeat (8) @(posedge reg_clk);
    end
    register_access(0, 10'h006, 32'h0, value);
    $display("FOUR_STATE MBIST_STATUS 0x%08x", value);
    register_access(0, 10'h007, 32'h0, value);
    $display("FOUR_STATE MBIST_CYCLES %0d", value);

    // AFTER MBIST
    // A core reset is required before traffic resumes.
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    traffic = 1'b1;
    repeat (300) @(posedge clk);
    register_access(0, 10'h004, 32'h0, value);

    $display("FOUR_STATE %0d core cycles and %0d register cycles checked, %0d unknown, det_sample unknown in %0d cycles, %0d output symbols (%0d with unknown bits)",
             core_checks, register_checks, unknowns, data_unknown_cycles, output_symbols, unknown_symbols);
    foreach (unknowns_by_signal[name])
      $display("FOUR_STATE %s unknown in %0d checks", name, unknowns_by_signal[name]);
    if (unknowns != 0 || core_checks < 300 || output_symbols == 0)
      $fatal(1, "FOUR_STATE FAIL");
    $display("FOUR_STATE PASS");
    $finish;
  end

endmodule
