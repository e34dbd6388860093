// Sixteen decision windows with their staging registers and the earliest-deadline read schedule.
module itc_history_windows
  import itc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                consume,          // canceller symbol taken from the windows at this edge
  input  logic                block_end,        // the consumed symbol is the last of its block
  input  logic                idle_init,        // no symbol since reset: heads follow the skews
  input  logic [71:0]         skew_q,
  input  logic [15:0]         armed,            // a missing word would be used while filled
  input  logic [39:0]         assembling,
  input  logic [31:0]         read_data,
  input  logic                bist_mode_q,
  input  logic [2:0]          shift_count,      // window shifts since the canceller used the correlator's symbol
  output logic                read_enable,
  output logic [7:0]          read_addr,
  output logic [8*TAPS-1:0]   right_bits,
  output logic [8*TAPS-1:0]   left_bits,
  output logic [8*TAPS-1:0]   corr_right_bits,
  output logic [8*TAPS-1:0]   corr_left_bits,
  output logic                miss
);

  // The head holds tap 0. Above it the rest of the current word, below it the other taps
  // and five more positions for the correlator, which reads up to five shifts later.
  localparam int HEAD = TAPS + 4;
  localparam int LENGTH = HEAD + 32;

  // READS IN FLIGHT
  // Stage 1 is the address flop, stage 2 the macro read, stage 3 the read-data flop.
  logic       flight_valid [1:3];
  logic [3:0] flight_track [1:3];
  logic [3:0] flight_word [1:3];

  // WINDOWS
  // Windows 0 to 7 are the right windows of local tracks 0 to 7, windows 8 to 15 their left ones.
  logic [15:0] candidate;
  logic [4:0]  key [16];
  logic [3:0]  wanted [16];
  logic [3:0]  neighbor [16];
  logic [15:0] missed;
  logic [LENGTH-1:0] window [16];

  for (genvar w = 0; w < 16; w++) begin : g_window
    localparam bit RIGHT = w < 8;
    localparam int NEIGHBOR = RIGHT ? ((w == 7) ? 9 : w + 1) : ((w == 8) ? 8 : w - 9);
    localparam int FIELD = RIGHT ? w + 1 : w - 8;
    localparam int OFFSET = RIGHT ? HALF_TAPS + 3 * NEIGHBOR : HALF_TAPS - 1 + 3 * NEIGHBOR;

    logic [8:0]  skew;
    logic [8:0]  start;
    logic [8:0]  head_q;
    logic [8:0]  head_next;
    logic [3:0]  wanted_q;
    logic        reload;
    logic        load;
    logic        ready;
    logic        stage_valid;
    logic [3:0]  stage_word;
    logic [31:0] stage;
    logic        hit;
    logic [3:0]  distance;
    logic        available;
    logic        in_flight;
    logic        window_clk;
    logic        stage_clk;
    logic [LENGTH-1:0] window_q;

    // HEAD POSITION
    // Packed position of tap 0 of the next symbol. A block starts at a multiple of 512
    // symbols, so the head then restarts from the skew alone.
    assign skew = {skew_q[8*FIELD+7], skew_q[8*FIELD +: 8]};
    assign start = (RIGHT ? skew : -skew) + 9'(OFFSET);
    assign reload = idle_init | (consume & block_end);
    assign head_next = reload ? start : head_q + 9'd1;
    assign load = consume & (block_end ? start[4:0] == 5'd0 : head_q[4:0] == 5'd31);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_q <= 9'(OFFSET);
        wanted_q <= 4'd1;
      end else if (reload | consume) begin
        head_q <= head_next;
        wanted_q <= head_next[8:5] + 4'd1;
      end
    end

    // STAGING
    assign ready = stage_valid & (stage_word == wanted_q);
    assign hit = flight_valid[3] & (flight_track[3] == 4'(NEIGHBOR)) & (flight_word[3] == wanted_q);

    itc_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (hit),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid <= 1'b0;
        stage_word <= '0;
        stage <= '0;
      end else begin
        stage_valid <= 1'b1;
        stage_word <= wanted_q;
        stage <= read_data;
      end
    end

    // WINDOW
    itc_clock_gate u_window_gate (
      .clk         (clk),
      .enable      (consume),
      .test_enable (scan_en),
      .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk or negedge rst_n) begin
      if (!rst_n) begin
        window_q <= '0;
      end else if (load) begin
        window_q <= {stage, window_q[HEAD:1]};
      end else begin
        window_q <= {1'b0, window_q[LENGTH-1:1]};
      end
    end

    assign window[w] = window_q;

    assign missed[w] = load & armed[w] & ~ready;

    // FETCH REQUEST
    // Words at most eleven behind the one being packed are written and still in the ring.
    assign distance = assembling[4*NEIGHBOR +: 4] - wanted_q;
    assign available = (distance != 4'd0) & (distance[3:2] != 2'b11);
    always_comb begin
      in_flight = 1'b0;
      for (int s = 1; s <= 3; s++) begin
        in_flight = in_flight | (flight_valid[s] & (flight_track[s] == 4'(NEIGHBOR)) & (flight_word[s] == wanted_q));
      end
    end
    assign candidate[w] = ~ready & available & ~in_flight;
    assign key[w] = head_q[4:0];
    assign wanted[w] = wanted_q;
    assign neighbor[w] = 4'(NEIGHBOR);
  end

  assign miss = |missed;

  // TAPS
  // The correlator reads lag j at the head minus j minus its shift count (1 to 5).
  for (genvar k = 0; k < 8; k++) begin : g_track
    for (genvar j = 0; j < TAPS; j++) begin : g_lag
      logic [4:0] right_tail;
      logic [4:0] left_tail;
      assign right_bits[k*TAPS+j] = window[k][HEAD-j];
      assign left_bits[k*TAPS+j] = window[8+k][HEAD-j];
      assign right_tail = window[k][HEAD-j-5 +: 5];
      assign left_tail = window[8+k][HEAD-j-5 +: 5];
      assign corr_right_bits[k*TAPS+j] = right_tail[3'd5 - shift_count];
      assign corr_left_bits[k*TAPS+j] = left_tail[3'd5 - shift_count];
    end
  end

  // FIRST TOURNAMENT
  // Each quarter of the windows offers its most urgent request, the one whose head is
  // nearest the end of its word. Ties go to the lower window.
  logic       offer_valid [4];
  logic [3:0] offer_track [4];
  logic [3:0] offer_word [4];
  logic [4:0] offer_key [4];

  for (genvar g = 0; g < 4; g++) begin : g_quarter
    logic       pair_valid [2];
    logic [1:0] pair_pick [2];
    logic [4:0] pair_key [2];
    logic       best_valid;
    logic [1:0] best_pick;

    for (genvar p = 0; p < 2; p++) begin : g_pair
      localparam int A = 4 * g + 2 * p;
      logic take_second;
      assign take_second = candidate[A+1] & (~candidate[A] | (key[A+1] > key[A]));
      assign pair_valid[p] = candidate[A] | candidate[A+1];
      assign pair_pick[p] = take_second ? 2'(2 * p + 1) : 2'(2 * p);
      assign pair_key[p] = take_second ? key[A+1] : key[A];
    end

    assign best_valid = pair_valid[0] | pair_valid[1];
    assign best_pick = (pair_valid[1] & (~pair_valid[0] | (pair_key[1] > pair_key[0]))) ? pair_pick[1] : pair_pick[0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        offer_valid[g] <= 1'b0;
        offer_track[g] <= '0;
        offer_word[g] <= '0;
        offer_key[g] <= '0;
      end else begin
        offer_valid[g] <= best_valid;
        offer_track[g] <= neighbor[4*g+int'(best_pick)];
        offer_word[g] <= wanted[4*g+int'(best_pick)];
        offer_key[g] <= key[4*g+int'(best_pick)];
      end
    end
  end

  // SECOND TOURNAMENT
  // An offer made before the last issue may repeat it, so it is checked once more.
  logic [3:0] open;
  logic       half_valid [2];
  logic [1:0] half_pick [2];
  logic [4:0] half_key [2];
  logic [1:0] issue_pick;

  for (genvar g = 0; g < 4; g++) begin : g_open
    assign open[g] = offer_valid[g] & ~(flight_valid[1] & (flight_track[1] == offer_track[g]) & (flight_word[1] == offer_word[g]));
  end

  for (genvar p = 0; p < 2; p++) begin : g_half
    logic take_second;
    assign take_second = open[2*p+1] & (~open[2*p] | (offer_key[2*p+1] > offer_key[2*p]));
    assign half_valid[p] = open[2*p] | open[2*p+1];
    assign half_pick[p] = take_second ? 2'(2 * p + 1) : 2'(2 * p);
    assign half_key[p] = take_second ? offer_key[2*p+1] : offer_key[2*p];
  end

  assign issue_pick = (half_valid[1] & (~half_valid[0] | (half_key[1] > half_key[0]))) ? half_pick[1] : half_pick[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 3; s++) begin
        flight_valid[s] <= 1'b0;
        flight_track[s] <= '0;
        flight_word[s] <= '0;
      end
    end else begin
      flight_valid[1] <= (half_valid[0] | half_valid[1]) & ~bist_mode_q;
      flight_track[1] <= offer_track[issue_pick];
      flight_word[1] <= offer_word[issue_pick];
      for (int s = 2; s <= 3; s++) begin
        flight_valid[s] <= flight_valid[s-1];
        flight_track[s] <= flight_track[s-1];
        flight_word[s] <= flight_word[s-1];
      end
    end
  end

  assign read_enable = flight_valid[1];
  assign read_addr = {flight_track[1], flight_word[1]};

endmodule
