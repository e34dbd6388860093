// Symbol-level reference model of the crosstalk canceller.
package itc_model_pkg;
  import itc_pkg::*;

  localparam int TRACKS = 32;
  localparam int PAIRS = 31;
  localparam int GROUPS = 4;
  localparam int RING = 512;                   // input and decision history depth

  // REGISTER ADDRESSES
  localparam int ADDR_ID = 'h000;
  localparam int ADDR_CTRL = 'h001;
  localparam int ADDR_STEP = 'h002;
  localparam int ADDR_TARGET = 'h003;
  localparam int ADDR_STATUS = 'h004;
  localparam int ADDR_MBIST_CTRL = 'h005;
  localparam int ADDR_MBIST_STATUS = 'h006;
  localparam int ADDR_MBIST_CYCLES = 'h007;
  localparam int ADDR_CTX_ADDR = 'h008;
  localparam int ADDR_CTX_DATA = 'h009;
  localparam int ADDR_SKEW = 'h010;

  typedef struct {
    bit direction;
    bit error_source;
    bit adapt;
    int step;
    int couple;
    int target[3];
    int skew[PAIRS];
  } config_t;

  typedef struct {
    int from_block;
    config_t settings;
  } staged_t;

  typedef enum int {LANE_RELOAD, LANE_SKIP, LANE_STEP, LANE_IDLE} lane_action_t;

  function automatic longint saturate(longint value, int width);
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low = -(longint'(1) <<< (width - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic int signed_field(bit [31:0] word, int low, int width);
    bit [31:0] field;
    field = (word >> low) & ((32'd1 << width) - 1);
    if (field[width-1])
      return int'(field) - (1 << width);
    return int'(field);
  endfunction

  // Slot operation of the rotation: 0 free, 1 read, 2 write
  function automatic int slot_kind(int slot, output int word);
    int u;
    word = 0;
    if (slot % SLOT_PERIOD == SLOT_PERIOD - 1)
      return 0;
    u = slot - slot / SLOT_PERIOD;
    if (u >= 2 * WORDS)
      return 0;
    word = 2 * (u / 4) + (u % 2);
    return (u % 4) < 2 ? 1 : 2;
  endfunction

  // Symbol index within a block at which readout word w is read
  function automatic int readout_index(int target_word);
    int word;
    int dummy;
    bit carried;
    word = 0;
    carried = 0;
    for (int index = 0; index < BLOCK_SYMBOLS; index++) begin
      if (slot_kind(index % FRAME_SYMBOLS, dummy) == 0) begin
        if (!carried) begin
          if (word == target_word)
            return index;
          word++;
          carried = 1;
        end else begin
          carried = 0;
        end
      end
    end
    return -1;
  endfunction

  class itc_model;

    // CONFIGURATION
    config_t active;
    config_t staged;
    staged_t pending[$];
    bit [31:0] ctx_addr;                       // no reset, unknown until written
    bit ctx_addr_known;
    int blind_accesses;                        // CTX_DATA accesses before CTX_ADDR was written

    // CONTEXT STORE
    bit [31:0] context_store[GROUPS][256];
    bit [31:0] context_late[$];                // {lane, addr} of writes applied after the lanes
    bit [31:0] context_late_data[$];

    // SYMBOL STATE
    int in_count;
    int out_count;
    bit [9:0] sample_ring[RING][TRACKS];
    bit [31:0] tentative_ring[RING];
    int fill_start[PAIRS];
    int history1[TRACKS];
    int history2[TRACKS];

    // COEFFICIENTS, track view: coef_right[t][j] is cR, coef_left[t][j] is cL
    int active_right[TRACKS][TAPS];
    int active_left[TRACKS][TAPS];
    int shadow_right[TRACKS][TAPS];
    int shadow_left[TRACKS][TAPS];

    // CORRELATOR AND ACCUMULATORS
    int partial_right[TRACKS][TAPS];
    int partial_left[TRACKS][TAPS];
    longint hold_low[GROUPS][WORDS];
    longint hold_high[GROUPS][WORDS];
    longint acc_low[GROUPS][2][WORDS];
    longint acc_high[GROUPS][2][WORDS];

    // LANES
    bit reload_pending;
    bit skip_pending;
    bit loaded_direction;
    lane_action_t block_action;
    bit lanes_done;

    // STATUS AND FIGURES
    bit [3:0] decision_missing;
    int last_y[TRACKS];
    int swap_old_y[TRACKS];
    bit swap_visible;
    int steps_done;

    function new();
      foreach (context_store[g, a])
        context_store[g][a] = 32'h0;
      foreach (acc_low[g, b, w]) begin
        acc_low[g][b][w] = 0;
        acc_high[g][b][w] = 0;
      end
      ctx_addr = 0;
      ctx_addr_known = 0;
      blind_accesses = 0;
      reset();
    endfunction

    // Core reset: everything but the context store, CTX_ADDR and the accumulator macros
    function void reset();
      config_t zero;
      zero.direction = 0;
      zero.error_source = 0;
      zero.adapt = 0;
      zero.step = 0;
      zero.couple = 0;
      foreach (zero.target[i])
        zero.target[i] = 0;
      foreach (zero.skew[p])
        zero.skew[p] = 0;
      active = zero;
      staged = zero;
      pending.delete();
      in_count = 0;
      out_count = 0;
      foreach (fill_start[p])
        fill_start[p] = 0;
      foreach (history1[t]) begin
        history1[t] = -1;
        history2[t] = -1;
      end
      foreach (active_right[t, j]) begin
        active_right[t][j] = 0;
        active_left[t][j] = 0;
        shadow_right[t][j] = 0;
        shadow_left[t][j] = 0;
        partial_right[t][j] = 0;
        partial_left[t][j] = 0;
      end
      foreach (hold_low[g, w]) begin
        hold_low[g][w] = 0;
        hold_high[g][w] = 0;
      end
      reload_pending = 1;
      skip_pending = 0;
      loaded_direction = 0;
      block_action = LANE_IDLE;
      lanes_done = 0;
      decision_missing = 0;
      context_late.delete();
      context_late_data.delete();
      swap_visible = 0;
    endfunction

    // REGISTERS

    // Block from which a staged write applies, given the input symbols taken when it was performed
    static function int staged_block(int symbols_taken);
      return (symbols_taken + BLOCK_SYMBOLS - 1) / BLOCK_SYMBOLS;
    endfunction

    function void reg_write(int addr, bit [31:0] data, int from_block);
      staged_t entry;
      bit staged_field;
      staged_field = 1;
      case (addr)
        ADDR_CTRL: begin
          staged.direction = data[0];
          staged.error_source = data[1];
          staged.adapt = data[2];
        end
        ADDR_STEP: begin
          staged.step = int'(data[4:0]);
          staged.couple = int'(data[10:8]);
        end
        ADDR_TARGET: begin
          staged.target[0] = signed_field(data, 0, 10);
          staged.target[1] = signed_field(data, 10, 10);
          staged.target[2] = signed_field(data, 20, 10);
        end
        ADDR_STATUS: begin
          staged_field = 0;
          if (data[31])
            decision_missing = 0;
        end
        ADDR_CTX_ADDR: begin
          staged_field = 0;
          ctx_addr = data & 32'h3ff;
          ctx_addr_known = 1;
        end
        default: begin
          staged_field = 0;
          if (addr >= ADDR_SKEW && addr < ADDR_SKEW + PAIRS) begin
            int value;
            value = signed_field(data, 0, 8);
            if (value > MAX_SKEW)
              value = MAX_SKEW;
            if (value < -MAX_SKEW)
              value = -MAX_SKEW;
            staged.skew[addr - ADDR_SKEW] = value;
            staged_field = 1;
          end
        end
      endcase
      if (staged_field) begin
        entry.from_block = from_block;
        entry.settings = staged;
        pending.push_back(entry);
      end
    endfunction

    // A context write; late means that it landed after the lane's access of that word in this block
    function void ctx_write(bit [31:0] data, bit late);
      if (!ctx_addr_known)
        blind_accesses++;
      if (late && !lanes_done) begin
        context_late.push_back(ctx_addr);
        context_late_data.push_back({8'h0, data[23:0]});
      end else begin
        context_store[ctx_addr[9:8]][ctx_addr[7:0]] = {8'h0, data[23:0]};
      end
    endfunction

    function bit [31:0] ctx_read();
      if (!ctx_addr_known)
        blind_accesses++;
      return context_store[ctx_addr[9:8]][ctx_addr[7:0]];
    endfunction

    // CTX_ADDR and CTX_DATA have no expected value before the first write of CTX_ADDR
    function bit reg_known(int addr);
      return ctx_addr_known || (addr != ADDR_CTX_ADDR && addr != ADDR_CTX_DATA);
    endfunction

    function bit [31:0] reg_read(int addr);
      bit [31:0] value;
      value = 0;
      case (addr)
        ADDR_ID: value = {24'h1C7C01, 8'(TAPS)};
        ADDR_CTRL: value = {29'h0, staged.adapt, staged.error_source, staged.direction};
        ADDR_STEP: value = {21'h0, 3'(staged.couple), 3'h0, 5'(staged.step)};
        ADDR_TARGET: value = {2'h0, 10'(staged.target[2]), 10'(staged.target[1]), 10'(staged.target[0])};
        ADDR_STATUS: value = {24'h0, decision_missing, 4'h0};
        ADDR_CTX_ADDR: value = ctx_addr;
        ADDR_CTX_DATA: value = ctx_read();
        default: begin
          if (addr >= ADDR_SKEW && addr < ADDR_SKEW + PAIRS)
            value = {24'h0, 8'(staged.skew[addr - ADDR_SKEW])};
        end
      endcase
      return value;
    endfunction

    // SYMBOL PROCESSING

    function int sample(int t, int n);
      return signed_field(32'(sample_ring[n % RING][t]), 0, 10);
    endfunction

    function int decision(int t, int n);
      return tentative_ring[n % RING][t] ? 1 : -1;
    endfunction

    function int right_tap(int t, int j, int n);
      return decision(t + 1, n + active.skew[t] + HALF_TAPS - j);
    endfunction

    function int left_tap(int t, int j, int n);
      return decision(t - 1, n - active.skew[t-1] + HALF_TAPS - 1 - j);
    endfunction

    function bit right_filled(int t, int n);
      return t < TRACKS - 1 && n >= fill_start[t] + FILL_SYMBOLS;
    endfunction

    function bit left_filled(int t, int n);
      return t > 0 && n >= fill_start[t-1] + FILL_SYMBOLS;
    endfunction

    // Takes input symbol in_count; returns 1 when canceller symbol in_count - 128 is ready
    function bit push_input(bit [319:0] samples, bit [31:0] decisions);
      for (int t = 0; t < TRACKS; t++)
        sample_ring[in_count % RING][t] = samples[10*t +: 10];
      tentative_ring[in_count % RING] = decisions;
      in_count++;
      return in_count > DELAY_SYMBOLS;
    endfunction

    function void block_start(int block);
      config_t previous;
      previous = active;
      while (pending.size() > 0 && pending[0].from_block <= block) begin
        active = pending[0].settings;
        void'(pending.pop_front());
      end
      for (int p = 0; p < PAIRS; p++)
        if (active.skew[p] != previous.skew[p])
          fill_start[p] = block * BLOCK_SYMBOLS;

      lanes_done = 0;
      if (reload_pending || active.direction != loaded_direction) begin
        block_action = LANE_RELOAD;
        reload_pending = 0;
        skip_pending = 1;
        loaded_direction = active.direction;
      end else if (skip_pending) begin
        block_action = LANE_SKIP;
        skip_pending = 0;
      end else if (active.adapt) begin
        block_action = LANE_STEP;
      end else begin
        block_action = LANE_IDLE;
      end
    endfunction

    function void write_pair(int lane, int k, int j, int right, int left);
      int track;
      track = 8 * lane + k;
      if (track == TRACKS - 1) begin
        right = 0;
        left = 0;
      end
      shadow_right[track][j] = right;
      if (track + 1 < TRACKS)
        shadow_left[track + 1][TAPS - 1 - j] = left;
    endfunction

    function void run_lanes();
      for (int lane = 0; lane < GROUPS; lane++) begin
        for (int k = 0; k < 8; k++) begin
          for (int j = 0; j < TAPS; j++) begin
            bit [7:0] address;
            bit [31:0] word;
            int right;
            int left;
            address = {active.direction, 3'(k), 4'(j)};
            word = context_store[lane][address];
            right = signed_field(word, 0, 12);
            left = signed_field(word, 12, 12);
            if (block_action == LANE_RELOAD) begin
              write_pair(lane, k, j, right, left);
            end else if (block_action == LANE_STEP) begin
              bit [31:0] stepped;
              stepped = step_preview(lane, address, word);
              right = signed_field(stepped, 0, 12);
              left = signed_field(stepped, 12, 12);
              if (lane == GROUPS - 1 && k == 7) begin
                right = 0;
                left = 0;
              end
              context_store[lane][address] = {8'h0, 12'(left), 12'(right)};
              write_pair(lane, k, j, right, left);
            end
          end
        end
      end
      if (block_action == LANE_STEP)
        steps_done++;
      foreach (shadow_left[0][j])
        shadow_left[0][j] = 0;
      lanes_done = 1;
      while (context_late.size() > 0) begin
        bit [31:0] address;
        address = context_late.pop_front();
        context_store[address[9:8]][address[7:0]] = context_late_data.pop_front();
      end
    endfunction

    // Context word that a step of this block makes from a given word
    function bit [31:0] step_preview(int lane, int address, bit [31:0] word);
      int bank;
      int k;
      int j;
      int w;
      longint grad_right;
      longint grad_left;
      longint h_right;
      longint h_left;
      int right;
      int left;
      bank = (out_count / BLOCK_SYMBOLS + 1) % 2;
      k = (address >> 4) & 7;
      j = address & 15;
      w = k * TAPS + j;
      if (block_action != LANE_STEP)
        return {8'h0, word[23:0]};
      grad_right = acc_low[lane][bank][w];
      if (k < 7)
        grad_left = acc_high[lane][bank][w];
      else if (lane < GROUPS - 1)
        grad_left = acc_high[lane + 1][bank][w];
      else
        grad_left = 0;
      if (active.couple == 0) begin
        h_right = grad_right;
        h_left = grad_left;
      end else begin
        h_right = grad_right + ((grad_left - grad_right) >>> active.couple);
        h_left = grad_left + ((grad_right - grad_left) >>> active.couple);
      end
      right = int'(saturate(signed_field(word, 0, 12) + (h_right >>> active.step), 12));
      left = int'(saturate(signed_field(word, 12, 12) + (h_left >>> active.step), 12));
      return {8'h0, 12'(left), 12'(right)};
    endfunction

    function int cancel_track(int t, int n);
      longint total;
      total = 0;
      for (int j = 0; j < TAPS; j++) begin
        if (right_filled(t, n))
          total += active_right[t][j] * right_tap(t, j, n);
        if (left_filled(t, n))
          total += active_left[t][j] * left_tap(t, j, n);
      end
      return int'(saturate(sample(t, n) - ((total + 32) >>> 6), 10));
    endfunction

    // Canceller output of symbol out_count
    function void cancel(output bit [319:0] cleaned);
      int n;
      int index;
      n = out_count;
      index = n % BLOCK_SYMBOLS;
      if (index == 0)
        block_start(n / BLOCK_SYMBOLS);
      swap_visible = 0;
      if (index == SWAP_INDEX) begin
        run_lanes();
        for (int t = 0; t < TRACKS; t++)
          swap_old_y[t] = cancel_track(t, n);
        active_right = shadow_right;
        active_left = shadow_left;
      end
      for (int t = 0; t < TRACKS; t++) begin
        last_y[t] = cancel_track(t, n);
        cleaned[10*t +: 10] = 10'(last_y[t]);
        if (index == SWAP_INDEX && last_y[t] != swap_old_y[t])
          swap_visible = 1;
      end
    endfunction

    // Error, correlator and rotation of symbol out_count, then advance
    function void correlate(bit [31:0] detected, bit detected_valid);
      int n;
      int slot;
      int frame;
      int bank;
      int kind;
      int word;
      bit accumulate;
      n = out_count;
      accumulate = active.error_source || detected_valid;
      if (!accumulate)
        decision_missing = 4'hf;

      for (int t = 0; t < TRACKS; t++) begin
        int d;
        int e;
        if (active.error_source)
          d = decision(t, n);
        else if (detected_valid)
          d = detected[t] ? 1 : -1;
        else
          d = -1;
        e = int'(saturate(last_y[t] - (active.target[0] * d + active.target[1] * history1[t]
                                       + active.target[2] * history2[t]), 8));
        history2[t] = history1[t];
        history1[t] = d;
        if (accumulate) begin
          for (int j = 0; j < TAPS; j++) begin
            if (right_filled(t, n))
              partial_right[t][j] += right_tap(t, j, n) * e;
            if (left_filled(t, n))
              partial_left[t][j] += left_tap(t, j, n) * e;
          end
        end
      end

      slot = n % FRAME_SYMBOLS;
      frame = (n % BLOCK_SYMBOLS) / FRAME_SYMBOLS;
      bank = (n / BLOCK_SYMBOLS) % 2;
      kind = slot_kind(slot, word);
      for (int g = 0; g < GROUPS; g++) begin
        int k;
        int j;
        int right_track;
        int left_track;
        k = word / TAPS;
        j = word % TAPS;
        right_track = 8 * g + k;
        left_track = 8 * g + (k + 1) % 8;
        if (kind == 1) begin
          hold_low[g][word] = partial_right[right_track][j];
          hold_high[g][word] = partial_left[left_track][TAPS - 1 - j];
          partial_right[right_track][j] = 0;
          partial_left[left_track][TAPS - 1 - j] = 0;
        end else if (kind == 2) begin
          acc_low[g][bank][word] = saturate((frame == 0 ? 0 : acc_low[g][bank][word]) + hold_low[g][word], 24);
          acc_high[g][bank][word] = saturate((frame == 0 ? 0 : acc_high[g][bank][word]) + hold_high[g][word], 24);
        end
      end
      out_count++;
    endfunction

    function int coefficient_right(int t, int j);
      return active_right[t][j];
    endfunction

    function int coefficient_left(int t, int j);
      return active_left[t][j];
    endfunction

  endclass

endpackage
