// Cycle model of the decision-history packing and read schedule.
module history_schedule_model;

  // SIZES
  localparam int TAPS = 14;
  localparam int HALF_TAPS = TAPS / 2;
  localparam int TRACKS = 10;
  localparam int WINDOWS = 16;
  localparam int RING_WORDS = 16;
  localparam int ORIGIN = 8192;                // keeps every packed position positive
  localparam int BLOCK = 4096;
  localparam int ARM_INDEX = 128 - 30 - TAPS;  // first index whose loaded word meets a filled symbol
  localparam int BLOCKS = 3;
  localparam int MAX_LATENCY = 8;

  // Window w < 8 is the right window of local track w, w >= 8 the left window of track w - 8.
  function automatic int neighbor(int w);
    if (w < 8) return (w == 7) ? 9 : w + 1;
    return (w == 8) ? 8 : w - 9;
  endfunction

  function automatic int field(int w);
    return (w < 8) ? w + 1 : w - 8;
  endfunction

  function automatic int phase(int track);
    return 3 * track;
  endfunction

  // SKEW SCENARIOS
  // 0 to 3 put -80, 0, +16 and +80 on neighboring pairs in four rotations, 4 has every
  // skew at 0, and 5 has +16 on pairs (2, 3) and (3, 4). 6 and 7 change the skews at
  // every block boundary, all from -80 to +80 and back, or the pattern by two pairs.
  function automatic int skew_of(int scenario, int block, int f);
    int pattern [4] = '{-80, 0, 16, 80};
    case (scenario)
      0, 1, 2, 3: return pattern[(f + scenario) % 4];
      4: return 0;
      5: return (f == 3 || f == 4) ? 16 : 0;
      6: return (block % 2 == 0) ? -80 : 80;
      7: return (block % 2 == 0) ? pattern[f % 4] : pattern[(f + 2) % 4];
      default: return 80;
    endcase
  endfunction

  function automatic int base(int scenario, int block, int w);
    int s = skew_of(scenario, block, field(w));
    if (w < 8) return ORIGIN + s + HALF_TAPS + phase(neighbor(w));
    return ORIGIN - s + HALF_TAPS - 1 + phase(neighbor(w));
  endfunction

  function automatic bit fresh(int scenario, int block, int f);
    if (block == 0) return 1'b1;
    return skew_of(scenario, block, f) != skew_of(scenario, block - 1, f);
  endfunction

  // One run: returns the number of windows that missed their word, or -1 on a model error.
  function automatic int run(int scenario, bit random_valid, int extra_latency, int read_every, int seed);
    int unsigned rng = seed;
    int cycles = (BLOCKS * BLOCK + 200) * (random_valid ? 2 : 1);
    bit valid_hist [];
    int symbol_hist [];
    int written [TRACKS];
    int next_symbol;
    int staging_tag [WINDOWS];
    bit select_valid [4];
    int select_track [4];
    int select_word [4];
    int select_key [4];
    bit flight_valid [MAX_LATENCY + 3];
    int flight_track [MAX_LATENCY + 3];
    int flight_word [MAX_LATENCY + 3];
    int depth = 3 + extra_latency;
    int misses = 0;
    int errors = 0;
    int input_count = 0;
    int fill_cycle [WINDOWS];
    int min_margin = 999;

    valid_hist = new[cycles];
    symbol_hist = new[cycles];
    for (int r = 0; r < TRACKS; r++) written[r] = (ORIGIN + phase(r)) / 32;
    for (int w = 0; w < WINDOWS; w++) staging_tag[w] = -1;
    for (int g = 0; g < 4; g++) select_valid[g] = 1'b0;
    for (int d = 0; d < depth; d++) flight_valid[d] = 1'b0;
    next_symbol = 0;

    for (int k = 0; k < cycles; k++) begin
      bit consumed;
      int new_tag [WINDOWS];
      int new_written [TRACKS];
      bit new_select_valid [4];
      int new_select_track [4];
      int new_select_word [4];
      int new_select_key [4];
      int pick;
      int pick_key;

      // INPUT: symbol captured at edge k
      rng = rng * 1103515245 + 12345;
      valid_hist[k] = random_valid ? rng[16] : 1'b1;
      symbol_hist[k] = input_count;
      if (valid_hist[k]) input_count++;

      // CANCELLER SHIFT at edge k for the input symbol captured at k-3
      consumed = (k >= 3 && valid_hist[k-3] && symbol_hist[k-3] >= 128);

      for (int w = 0; w < WINDOWS; w++) new_tag[w] = staging_tag[w];
      for (int r = 0; r < TRACKS; r++) new_written[r] = written[r];

      if (consumed) begin
        int n = next_symbol;
        int block = (n + 1) / BLOCK;
        int index = (n + 1) % BLOCK;
        for (int w = 0; w < WINDOWS; w++) begin
          int head = n + 1 + base(scenario, block, w);
          if (head % 32 == 0) begin
            bit armed = !fresh(scenario, block, field(w)) || index >= ARM_INDEX;
            if (armed && staging_tag[w] == head / 32 && k - fill_cycle[w] < min_margin)
              min_margin = k - fill_cycle[w];
            if (staging_tag[w] != head / 32 && armed) begin
              misses++;
              if (misses <= 3)
                $display("  miss: window %0d symbol %0d word %0d staging %0d cycle %0d", w, n + 1, head / 32, staging_tag[w], k);
            end
          end
        end
        next_symbol++;
      end

      // STAGING LOAD from the read-data flop (last flight stage)
      if (flight_valid[depth-1]) begin
        for (int w = 0; w < WINDOWS; w++) begin
          int head = next_symbol_before(consumed, next_symbol) + base(scenario, (next_symbol_before(consumed, next_symbol)) / BLOCK, w);
          if (neighbor(w) == flight_track[depth-1] && head / 32 + 1 == flight_word[depth-1])
          begin
            new_tag[w] = flight_word[depth-1];
            fill_cycle[w] = k;
          end
        end
      end

      // WRITES: own tracks two edges after capture, edge tracks three
      for (int r = 0; r < TRACKS; r++) begin
        int lag = (r < 8) ? 2 : 3;
        if (k >= lag && valid_hist[k-lag]) begin
          int position = ORIGIN + symbol_hist[k-lag] + phase(r);
          if (position % 32 == 31) new_written[r] = position / 32 + 1;
        end
      end

      // ISSUE: second tournament from the first-stage flops
      pick = -1;
      pick_key = 99;
      if (k % read_every == 0) begin
        for (int g = 0; g < 4; g++) begin
          bit in_flight = flight_valid[0] && flight_track[0] == select_track[g] && flight_word[0] == select_word[g];
          if (select_valid[g] && !in_flight && select_key[g] < pick_key) begin
            pick = g;
            pick_key = select_key[g];
          end
        end
      end

      // FIRST TOURNAMENT from the window state before the edge
      for (int g = 0; g < 4; g++) begin
        new_select_valid[g] = 1'b0;
        new_select_key[g] = 99;
        new_select_track[g] = 0;
        new_select_word[g] = 0;
        for (int i = 0; i < 4; i++) begin
          int w = 4 * g + i;
          int n = next_symbol_before(consumed, next_symbol);
          int head = n + base(scenario, n / BLOCK, w);
          int wanted = head / 32 + 1;
          int r = neighbor(w);
          bit available = wanted < written[r];
          bit ring_rule = ((written[r] - wanted) % RING_WORDS + RING_WORDS) % RING_WORDS inside {[1:11]};
          bit in_flight = 0;
          int key = 31 - head % 32;
          for (int d = 0; d < depth; d++)
            if (flight_valid[d] && flight_track[d] == r && flight_word[d] == wanted) in_flight = 1;
          if (staging_tag[w] != wanted && n >= 0) begin
            if (available != ring_rule && wanted >= written[r] - 11) begin
              errors++;
              $display("  model error: ring availability rule disagrees, window %0d cycle %0d", w, k);
            end
            if (available && wanted < written[r] - 11) begin
              errors++;
              $display("  model error: wanted word %0d of track %0d too old, cycle %0d", wanted, r, k);
            end
          end
          if (staging_tag[w] != wanted && available && !in_flight && key < new_select_key[g]) begin
            new_select_valid[g] = 1'b1;
            new_select_key[g] = key;
            new_select_track[g] = r;
            new_select_word[g] = wanted;
          end
        end
      end

      // COMMIT
      for (int d = depth - 1; d > 0; d--) begin
        flight_valid[d] = flight_valid[d-1];
        flight_track[d] = flight_track[d-1];
        flight_word[d] = flight_word[d-1];
      end
      flight_valid[0] = (pick >= 0);
      flight_track[0] = (pick >= 0) ? select_track[pick] : 0;
      flight_word[0] = (pick >= 0) ? select_word[pick] : 0;
      if (flight_valid[1] && flight_word[1] <= written[flight_track[1]] - RING_WORDS - 1) begin
        errors++;
        $display("  model error: word %0d of track %0d overwritten before its read", flight_word[1], flight_track[1]);
      end
      for (int g = 0; g < 4; g++) begin
        select_valid[g] = new_select_valid[g];
        select_track[g] = new_select_track[g];
        select_word[g] = new_select_word[g];
        select_key[g] = new_select_key[g];
      end
      for (int w = 0; w < WINDOWS; w++) staging_tag[w] = new_tag[w];
      for (int r = 0; r < TRACKS; r++) written[r] = new_written[r];
    end

    $display("scenario %0d, %s valid: %0d misses, %0d errors, tightest staging margin %0d cycles",
             scenario, random_valid ? "random" : "continuous", misses, errors, min_margin);
    if (errors != 0) return -1;
    return misses;
  endfunction

  // Symbol whose window bits are on the windows before the edge.
  function automatic int next_symbol_before(bit consumed, int next_symbol);
    return consumed ? next_symbol - 1 : next_symbol;
  endfunction

  initial begin
    int extra_latency;
    int read_every;
    int failures;
    int result;
    extra_latency = 0;
    read_every = 1;
    failures = 0;
    void'($value$plusargs("extra_latency=%d", extra_latency));
    void'($value$plusargs("read_every=%d", read_every));
    if (extra_latency > MAX_LATENCY) extra_latency = MAX_LATENCY;
    for (int scenario = 0; scenario < 8; scenario++) begin
      for (int random_valid = 0; random_valid < 2; random_valid++) begin
        result = run(scenario, random_valid[0], extra_latency, read_every, 17 + scenario);
        if (result != 0) failures++;
      end
    end
    if (failures == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
