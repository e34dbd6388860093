module scan_shift_check #(
  parameter int CHAINS = 32,
  parameter int MAX_LENGTH = 2048
) (
  output logic              scan_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done,
  output int                failures
);

  localparam realtime HALF_PERIOD = 20.0;  // 25 MHz scan clock

  int          length [CHAINS];
  bit          inverted [CHAINS];
  bit          pattern [CHAINS][2 * MAX_LENGTH];
  logic        observed [CHAINS][2 * MAX_LENGTH];
  int          longest;
  int          seed;
  int          flip_chain;
  int          flip_bit;

  // Offset at which the shifted-out stream matches the pattern, for the report
  function automatic int measured_length(int chain, int cycles);
    for (int offset = 1; offset < cycles - 32; offset++) begin
      automatic bit match = 1;
      for (int cycle = offset; cycle < cycles && match; cycle++)
        if (observed[chain][cycle] !== (pattern[chain][cycle - offset] ^ inverted[chain]))
          match = 0;
      if (match)
        return offset;
    end
    return -1;
  endfunction

  initial begin
    int chain_count;
    int cycles;

    scan_clk = 1'b0;
    scan_in = '0;
    done = 1'b0;
    failures = 0;

    // CHAIN LENGTHS
    if (!$value$plusargs("chain_count=%d", chain_count) || chain_count != CHAINS) begin
      $display("SCAN FAIL: expected %0d chains, the chain list gives %0d", CHAINS, chain_count);
      $fatal(1);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), inverted[chain])) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $fatal(1);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN FAIL: chain %0d length %0d out of range", chain, length[chain]);
        $fatal(1);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end

    // PATTERN
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < 2 * longest; cycle++)
        pattern[chain][cycle] = 1'($urandom());

    // SHIFT
    // Every chain shifts its pattern in and out in one stream. After k clock edges the output
    // of a chain of length L shows the bit driven in cycle k - L.
    cycles = 2 * longest;
    #(HALF_PERIOD);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
      #(HALF_PERIOD) scan_clk = 1'b1;
      #(HALF_PERIOD) scan_clk = 1'b0;
    end

    // A flipped expected bit, to see the check fail
    if ($value$plusargs("flip_chain=%d", flip_chain)) begin
      if (!$value$plusargs("flip_bit=%d", flip_bit))
        flip_bit = 0;
      pattern[flip_chain][flip_bit] = !pattern[flip_chain][flip_bit];
      $display("SCAN bit %0d of chain %0d flipped in the expected pattern", flip_bit, flip_chain);
    end

    // COMPARE
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int mismatches = 0;
      automatic int unknowns = 0;
      automatic int first = -1;
      for (int cycle = length[chain]; cycle < 2 * length[chain]; cycle++) begin
        automatic logic expected = pattern[chain][cycle - length[chain]] ^ inverted[chain];
        if ($isunknown(observed[chain][cycle]))
          unknowns++;
        else if (observed[chain][cycle] !== expected)
          mismatches++;
        if (observed[chain][cycle] !== expected && first < 0)
          first = cycle - length[chain];
      end
      if (mismatches == 0 && unknowns == 0) begin
        $display("SCAN chain %2d length %4d PASS", chain, length[chain]);
      end else begin
        failures++;
        $display("SCAN chain %2d length %4d FAIL: %0d mismatches, %0d unknown, first at bit %0d, stream matches a length of %0d",
                 chain, length[chain], mismatches, unknowns, first, measured_length(chain, cycles));
      end
    end
    $display("SCAN %0d chains, %0d failed, %0d shift cycles", CHAINS, failures, cycles);
    done = 1'b1;
  end

endmodule
