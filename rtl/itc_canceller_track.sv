// Crosstalk estimate and subtraction for one track. Stage 1 registers the tree's inputs,
// stage 2 sums the whole carry-save tree and adds, and the saturation feeds the output flop.
module itc_canceller_track
  import itc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [SAMPLE_BITS-1:0]      sample,        // delayed sample x, read-data flops
  input  logic [TAPS-1:0]             right_bits,    // lag j at bit j, 1 means +1
  input  logic [TAPS-1:0]             left_bits,
  input  logic                        right_fill,
  input  logic                        left_fill,
  input  logic [TAPS*COEF_BITS-1:0]   coef_right,    // the set of the symbol in stage 2
  input  logic [TAPS*COEF_BITS-1:0]   coef_left,
  output logic [SAMPLE_BITS-1:0]      det_sample
);

  // TREE SHAPE
  // The tree sums 64 x + 31 - X directly, so that (X + 32) >>> 6 and the subtraction
  // come out as bits 17:6 of its sum. A term is subtracted as its one's complement, and
  // its missing +1 goes into bit 0 of an extra vector or into the free bit 0 of a carry.
  localparam int TERMS = 2 * TAPS + 2;
  localparam int WIDTH = 18;

  function automatic int level_size(input int level);
    int size = TERMS;
    for (int l = 0; l < level; l++) begin
      size = 2 * (size / 3) + size % 3;
    end
    return size;
  endfunction

  function automatic int level_count();
    int size = TERMS;
    int levels = 0;
    while (size > 2) begin
      size = 2 * (size / 3) + size % 3;
      levels++;
    end
    return levels;
  endfunction

  function automatic int adders_before(input int level);
    int total = 0;
    for (int l = 0; l < level; l++) begin
      total += level_size(l) / 3;
    end
    return total;
  endfunction

  localparam int LEVELS = level_count();
  localparam int CORRECTIONS = 2 * TAPS;

  // STAGE 1 REGISTERS
  // Twenty inputs a track are held here in place of the five partial vectors of the tree's
  // middle (90 bits) that release 1.2 held; the coefficient sets follow one cycle later.
  logic [SAMPLE_BITS-1:0] sample_q;
  logic [TAPS-1:0]        right_bits_q;
  logic [TAPS-1:0]        left_bits_q;
  logic                   right_fill_q;
  logic                   left_fill_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_q     <= '0;
      right_bits_q <= '0;
      left_bits_q  <= '0;
      right_fill_q <= 1'b0;
      left_fill_q  <= 1'b0;
    end else begin
      sample_q     <= sample;
      right_bits_q <= right_bits;
      left_bits_q  <= left_bits;
      right_fill_q <= right_fill;
      left_fill_q  <= left_fill;
    end
  end

  // TERMS
  logic [WIDTH-1:0]  terms [TERMS];
  logic [2*TAPS-1:0] negative;

  for (genvar j = 0; j < TAPS; j++) begin : g_term
    logic [COEF_BITS-1:0] right_term;
    logic [COEF_BITS-1:0] left_term;
    assign right_term = {COEF_BITS{right_fill_q}} & (coef_right[j*COEF_BITS +: COEF_BITS] ^ {COEF_BITS{right_bits_q[j]}});
    assign left_term = {COEF_BITS{left_fill_q}} & (coef_left[j*COEF_BITS +: COEF_BITS] ^ {COEF_BITS{left_bits_q[j]}});
    assign terms[j] = {{(WIDTH-COEF_BITS){right_term[COEF_BITS-1]}}, right_term};
    assign terms[TAPS+j] = {{(WIDTH-COEF_BITS){left_term[COEF_BITS-1]}}, left_term};
    assign negative[j] = right_fill_q & right_bits_q[j];
    assign negative[TAPS+j] = left_fill_q & left_bits_q[j];
  end
  assign terms[2*TAPS] = {{(WIDTH-1){1'b0}}, negative[0]};
  assign terms[2*TAPS+1] = {{(WIDTH-SAMPLE_BITS-6){sample_q[SAMPLE_BITS-1]}}, sample_q, 6'd31};

  // CARRY-SAVE LEVELS
  logic [WIDTH-1:0] tree_sum;
  logic [WIDTH-1:0] tree_carry;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int SIZE = level_size(l);
    localparam int ADDERS = SIZE / 3;
    localparam int BASE = adders_before(l);
    logic [WIDTH-1:0] inputs [SIZE];
    logic [WIDTH-1:0] result [level_size(l+1)];

    for (genvar i = 0; i < SIZE; i++) begin : g_input
      if (l == 0) begin : g_terms
        assign inputs[i] = terms[i];
      end else begin : g_previous
        assign inputs[i] = g_level[l-1].result[i];
      end
    end

    for (genvar a = 0; a < ADDERS; a++) begin : g_adder
      localparam int INDEX = BASE + a + 1;
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      logic [WIDTH-2:0] majority;
      logic             correction;
      assign x = inputs[3*a];
      assign y = inputs[3*a+1];
      assign z = inputs[3*a+2];
      assign majority = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);
      if (INDEX >= CORRECTIONS) begin : g_spare
        assign correction = 1'b0;
      end else begin : g_used
        assign correction = negative[INDEX];
      end
      assign result[2*a] = x ^ y ^ z;
      assign result[2*a+1] = {majority, correction};
    end

    for (genvar p = 0; p < SIZE % 3; p++) begin : g_pass
      assign result[2*ADDERS+p] = inputs[3*ADDERS+p];
    end

    if (l + 1 == LEVELS) begin : g_last
      assign tree_sum = result[0];
      assign tree_carry = result[1];
    end
  end

  // STAGE 2: SUM AND SHIFT
  logic signed [11:0] difference_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_q <= '0;
    end else begin
      difference_q <= 12'((tree_sum + tree_carry) >> 6);
    end
  end

  // OUTPUT
  logic [SAMPLE_BITS-1:0] saturated;

  always_comb begin
    if (difference_q > 12'sd511) begin
      saturated = 10'h1ff;
    end else if (difference_q < -12'sd512) begin
      saturated = 10'h200;
    end else begin
      saturated = difference_q[SAMPLE_BITS-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_sample <= '0;
    end else begin
      det_sample <= saturated;
    end
  end

endmodule
