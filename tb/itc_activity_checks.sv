// A gate or macro enable held open changes no output, so the functional runs cannot see it.
// This checker counts a gate's openings per frame of 256 symbols or per block of 4,096 against
// the activity figures of the plan (Power at the workload). Each event is put down to the
// symbol that caused it, DELAY cycles earlier, so that gaps in the traffic change no count. A
// window is judged only when all its symbols passed with no core reset, no MBIST and no hold
// in between.
module itc_activity_count #(
  parameter string NAME = "",
  parameter int DELAY = 0,          // cycles from the symbol at valid and index to its event
  parameter int WINDOW = 256,       // symbols in a window: 256 a frame, 4096 a block
  parameter int FIRST_FRAME = 0,    // frame windows checked: frames FIRST_FRAME to LAST_FRAME of a block
  parameter int LAST_FRAME = 15,
  parameter int EXPECTED = 0,       // events in each checked window
  parameter bit COUNTED = 1         // 0: only events that no symbol accounts for are errors
) (
  input logic        clk,
  input logic        rst_n,
  input logic        valid,         // a symbol at index in this cycle
  input logic [11:0] index,
  input logic        event_i,       // the counted gate enable or macro enable
  input logic        hold           // MBIST or no symbol yet: the window is not judged
);

  logic        valid_d [DELAY+1];
  logic [11:0] index_d [DELAY+1];

  assign valid_d[0] = valid;
  assign index_d[0] = index;

  for (genvar d = 1; d <= DELAY; d++) begin : g_delay
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_d[d] <= 1'b0;
        index_d[d] <= '0;
      end else begin
        valid_d[d] <= valid_d[d-1];
        index_d[d] <= index_d[d-1];
      end
    end
  end

  logic        symbol;
  logic [11:0] symbol_index;
  logic        last;
  logic        judged;
  int          events;
  int          symbols;
  logic        spoilt;
  int          checked;

  assign symbol = valid_d[DELAY];
  assign symbol_index = index_d[DELAY];
  assign last = WINDOW == 256 ? symbol_index[7:0] == 8'hff : symbol_index == 12'hfff;
  assign judged = WINDOW == 4096
                || (int'(symbol_index[11:8]) >= FIRST_FRAME && int'(symbol_index[11:8]) <= LAST_FRAME);

  initial checked = 0;

  final $display("ACTIVITY %m judged %0d windows", checked);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= 0;
      symbols <= 0;
      spoilt <= 1'b0;
    end else begin
      if (event_i && !symbol && !hold) begin
        $error("activity: %s opened in a cycle that no symbol accounts for (index %0d)", NAME, symbol_index);
      end
      if (symbol && last) begin
        if (COUNTED && !spoilt && !hold && symbols + 1 == WINDOW && judged
            && events + int'(event_i) != EXPECTED) begin
          $error("activity: %s opened %0d times in the %s ending at symbol %0d, the plan gives %0d",
                 NAME, events + int'(event_i), WINDOW == 256 ? "frame" : "block", symbol_index, EXPECTED);
        end
        checked <= checked + int'(!spoilt && !hold && symbols + 1 == WINDOW && judged);
        events <= 0;
        symbols <= 0;
        spoilt <= 1'b0;
      end else begin
        events <= events + int'(event_i && symbol);
        symbols <= symbols + int'(symbol);
        spoilt <= spoilt | hold;
      end
    end
  end

endmodule

// Accumulator: the macro's enables, and the gates of its read-data, base, held and readout
// registers. At TAPS taps the rotation reads and writes 2 x 8 x TAPS words a frame (writes
// alone in a block's first frame), and the readout reads 8 x TAPS words a block; the takes
// come 8 x TAPS a frame, half to each held word.
module itc_accumulator_activity
  import itc_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        corr_valid,
  input logic [11:0] corr_index,
  input logic        bist_mode_q,
  input logic        macro_enable,
  input logic        macro_read,
  input logic        macro_write,
  input logic        read_c,
  input logic        take_even,
  input logic        take_odd,
  input logic        base_even,
  input logic        base_odd,
  input logic        out_read_d,
  input logic        write_data_open
);

  itc_activity_count #(.NAME("accumulator macro enable, frames 2 to 15"), .DELAY(1),
    .FIRST_FRAME(2), .EXPECTED(2 * 8 * TAPS)) u_macro_frame (
    .clk, .rst_n, .valid(corr_valid), .index(corr_index), .event_i(macro_enable), .hold(bist_mode_q));

  itc_activity_count #(.NAME("accumulator macro enable, block"), .DELAY(1), .WINDOW(4096),
    .EXPECTED(16 * 2 * 8 * TAPS)) u_macro_block (
    .clk, .rst_n, .valid(corr_valid), .index(corr_index), .event_i(macro_enable), .hold(bist_mode_q));

  itc_activity_count #(.NAME("accumulator macro read, frames 2 to 15"), .DELAY(1),
    .FIRST_FRAME(2), .EXPECTED(8 * TAPS)) u_macro_read (
    .clk, .rst_n, .valid(corr_valid), .index(corr_index), .event_i(macro_read), .hold(bist_mode_q));

  itc_activity_count #(.NAME("accumulator macro write"), .DELAY(1),
    .EXPECTED(8 * TAPS)) u_macro_write (
    .clk, .rst_n, .valid(corr_valid), .index(corr_index), .event_i(macro_write), .hold(bist_mode_q));

  itc_activity_count #(.NAME("accumulator read-data gate, frames 2 to 15"), .DELAY(2),
    .FIRST_FRAME(2), .EXPECTED(8 * TAPS)) u_read_frame (
    .clk, .rst_n, .valid(corr_valid), .index(corr_index), .event_i(read_c), .hold(bist_mode_q));

  itc_activity_count #(.NAME("accumulator read-data gate, block"), .DELAY(2), .WINDOW(4096),
    .EXPECTED(16 * 8 * TAPS)) u_read_block (
    .clk, .rst_n, .valid(corr_valid), .index(corr_index), .event_i(read_c), .hold(bist_mode_q));

  logic [1:0] take;
  logic [1:0] base;

  assign take = {take_odd, take_even};
  assign base = {base_odd, base_even};

  for (genvar h = 0; h < 2; h++) begin : g_word
    itc_activity_count #(.NAME($sformatf("accumulator held word %0d gate", h)), .DELAY(2),
      .EXPECTED(4 * TAPS)) u_held (
      .clk, .rst_n, .valid(corr_valid), .index(corr_index), .event_i(take[h]), .hold(bist_mode_q));

    itc_activity_count #(.NAME($sformatf("accumulator base word %0d gate, frames 1 to 15", h)), .DELAY(3),
      .FIRST_FRAME(1), .EXPECTED(4 * TAPS)) u_base (
      .clk, .rst_n, .valid(corr_valid), .index(corr_index), .event_i(base[h]), .hold(bist_mode_q));

    itc_activity_count #(.NAME($sformatf("accumulator base word %0d gate, frame 0", h)), .DELAY(3),
      .LAST_FRAME(0), .EXPECTED(0)) u_base_first (
      .clk, .rst_n, .valid(corr_valid), .index(corr_index), .event_i(base[h]), .hold(bist_mode_q));
  end

  itc_activity_count #(.NAME("accumulator readout gate"), .DELAY(3), .WINDOW(4096),
    .EXPECTED(8 * TAPS)) u_readout (
    .clk, .rst_n, .valid(corr_valid), .index(corr_index), .event_i(out_read_d), .hold(bist_mode_q));

  // The write word is clocked with the write slot, a cycle ahead of the macro's write
  itc_activity_count #(.NAME("accumulator write-word gate"), .EXPECTED(8 * TAPS)) u_write_word (
    .clk, .rst_n, .valid(corr_valid), .index(corr_index), .event_i(write_data_open), .hold(bist_mode_q));

endmodule

// Correlator: the taps in use are loaded once a block, with its last symbol, and the
// partial sums of a track and side are clocked only for a symbol that adds to them or
// takes them.
module itc_correlator_activity (
  input logic        clk,
  input logic        rst_n,
  input logic        corr_valid,
  input logic [11:0] corr_index,
  input logic        started_q,
  input logic        load_config,
  input logic [15:0] partial_open    // right gates of tracks 0 to 7, then left gates
);

  for (genvar g = 0; g < 16; g++) begin : g_partial
    itc_activity_count #(.NAME($sformatf("correlator partial-sum gate %0d", g)), .DELAY(1),
      .COUNTED(0)) u_partial (
      .clk, .rst_n, .valid(corr_valid), .index(corr_index), .event_i(partial_open[g]), .hold(1'b0));
  end

  itc_activity_count #(.NAME("correlator configuration gate"), .WINDOW(4096), .EXPECTED(1)) u_config (
    .clk, .rst_n, .valid(corr_valid), .index(corr_index), .event_i(load_config), .hold(!started_q));

endmodule

// History: the skews in use and the fresh flags are loaded once a block, with its last symbol.
// The write address and word are clocked once for each completed word, and each of the ten
// tracks completes a word every 32 symbols, the edge tracks a cycle after their symbol. So
// from a symbol at packed position 31 to the next one the gate opens exactly ten times.
module itc_history_activity (
  input logic        clk,
  input logic        rst_n,
  input logic        read_valid,
  input logic [11:0] index_q,
  input logic        idle_init,
  input logic        skew_open,
  input logic        valid_q,
  input logic [4:0]  position,      // packed position of the symbol in valid_q
  input logic        write_word_open,
  input logic        bist_mode_q
);

  itc_activity_count #(.NAME("history skew gate"), .WINDOW(4096), .EXPECTED(1)) u_skew (
    .clk, .rst_n, .valid(read_valid), .index(index_q), .event_i(skew_open), .hold(idle_init));

  int   events;
  logic spoilt;
  int   checked;

  initial checked = 0;

  final $display("ACTIVITY %m judged %0d windows", checked);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= 0;
      spoilt <= 1'b0;
    end else if (valid_q && position == 5'd31) begin
      if (!spoilt && !bist_mode_q && events + int'(write_word_open) != 10) begin
        $error("activity: history write-word gate opened %0d times in the 32 symbols up to a word's end, the plan gives 10",
               events + int'(write_word_open));
      end
      checked <= checked + int'(!spoilt && !bist_mode_q);
      events <= 0;
      spoilt <= 1'b0;
    end else begin
      events <= events + int'(write_word_open);
      spoilt <= spoilt | bist_mode_q;
    end
  end

endmodule

// Port flops clocked only when the port differs from them: the gate opens only in the cycle
// after the port changed.
module itc_port_activity #(
  parameter string NAME = "",
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             rst_n,
  input logic [WIDTH-1:0] port,
  input logic             gate_open
);

  logic [WIDTH-1:0] port_d;
  int               openings;

  initial openings = 0;

  final $display("ACTIVITY %m judged %0d openings", openings);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_d <= '0;
    end else begin
      if (gate_open && port == port_d) begin
        $error("activity: %s opened with its port unchanged", NAME);
      end
      openings <= openings + int'(gate_open);
      port_d <= port;
    end
  end

endmodule

// Coefficients: the active set is loaded once a block, so two swaps stand at least a block
// of symbols, 4,096 cycles, apart.
module itc_coefficients_activity (
  input logic clk,
  input logic rst_n,
  input logic swap_r
);

  int since;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since <= 1 << 20;
    end else if (swap_r) begin
      if (since < 4095) begin
        $error("activity: coefficient swap gate opened %0d cycles after the last, less than a block", since + 1);
      end
      since <= 0;
    end else if (since < (1 << 20)) begin
      since <= since + 1;
    end
  end

endmodule

// Each checker reads the enable pin of its clock gate or macro wrapper, so that it sees the
// enable as the gate receives it.
bind itc_accumulator itc_accumulator_activity u_activity (
  .clk             (clk),
  .rst_n           (rst_n),
  .corr_valid      (corr_valid),
  .corr_index      (corr_index),
  .bist_mode_q     (bist_mode_q),
  .macro_enable    (u_macro.enable),
  .macro_read      (u_macro.u_macro.A_REN),
  .macro_write     (u_macro.u_macro.A_WEN),
  .read_c          (u_read_gate.enable),
  .take_even       (g_held[0].u_held_gate.enable),
  .take_odd        (g_held[1].u_held_gate.enable),
  .base_even       (g_base[0].u_base_gate.enable),
  .base_odd        (g_base[1].u_base_gate.enable),
  .out_read_d      (u_out_gate.enable),
  .write_data_open (u_write_data_gate.enable)
);

bind itc_correlator itc_correlator_activity u_activity (
  .clk          (clk),
  .rst_n        (rst_n),
  .corr_valid   (corr_valid),
  .corr_index   (corr_index),
  .started_q    (started_q),
  .load_config  (u_config_gate.enable),
  .partial_open ({g_track[7].u_left_gate.enable, g_track[6].u_left_gate.enable,
                  g_track[5].u_left_gate.enable, g_track[4].u_left_gate.enable,
                  g_track[3].u_left_gate.enable, g_track[2].u_left_gate.enable,
                  g_track[1].u_left_gate.enable, g_track[0].u_left_gate.enable,
                  g_track[7].u_right_gate.enable, g_track[6].u_right_gate.enable,
                  g_track[5].u_right_gate.enable, g_track[4].u_right_gate.enable,
                  g_track[3].u_right_gate.enable, g_track[2].u_right_gate.enable,
                  g_track[1].u_right_gate.enable, g_track[0].u_right_gate.enable})
);

bind itc_history itc_history_activity u_activity (
  .clk             (clk),
  .rst_n           (rst_n),
  .read_valid      (read_valid),
  .index_q         (index_q),
  .idle_init       (idle_init),
  .skew_open       (u_skew_gate.enable),
  .valid_q         (valid_q),
  .position        (u_pack.own_count[4:0]),
  .write_word_open (u_write_word_gate.enable),
  .bist_mode_q     (bist_mode_q)
);

bind itc_coefficients itc_coefficients_activity u_activity (
  .clk    (clk),
  .rst_n  (rst_n),
  .swap_r (g_track[0].u_right_gate.enable)
);

bind itc_coefficients itc_port_activity #(.NAME("update word port gate"), .WIDTH(24)) u_port_activity (
  .clk       (clk),
  .rst_n     (rst_n),
  .port      (upd_coef_data),
  .gate_open (u_data_port_gate.enable)
);

bind itc_group_input itc_port_activity #(.NAME("skew port gate"), .WIDTH(72)) u_port_activity (
  .clk       (clk),
  .rst_n     (rst_n),
  .port      (cfg_skew),
  .gate_open (u_skew_gate.enable)
);

bind itc_correlator itc_port_activity #(.NAME("target port gate"), .WIDTH(30)) u_port_activity (
  .clk       (clk),
  .rst_n     (rst_n),
  .port      (cfg_target),
  .gate_open (u_target_port_gate.enable)
);
