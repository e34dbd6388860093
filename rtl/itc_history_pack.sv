// Packing of the decisions of ten tracks into 32-symbol history words.
module itc_history_pack
  import itc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  decision_q,       // port flops
  input  logic        valid_q,          // symbol captured one cycle before decision_q's
  input  logic        edge_west_in,
  input  logic        edge_east_in,
  output logic        word_complete,    // a word completes at the next edge
  output logic [7:0]  word_addr,
  output logic [31:0] word_data,
  output logic [39:0] assembling        // word being packed, track r at [4r +: 4]
);

  // DECISIONS WITH THEIR VALID
  // Own decisions wait one cycle for their valid. The edge decisions arrive one cycle
  // after that and are counted with a copy of the own counter.
  logic [7:0] decision_1;
  logic [1:0] edge_q;
  logic       valid_2;
  logic [8:0] own_count;
  logic [8:0] edge_count;
  logic [9:0] bits;
  logic [9:0] bit_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_1 <= '0;
      edge_q <= '0;
      valid_2 <= 1'b0;
      own_count <= '0;
      edge_count <= '0;
    end else begin
      decision_1 <= decision_q;
      edge_q <= {edge_east_in, edge_west_in};
      valid_2 <= valid_q;
      own_count <= own_count + {8'd0, valid_q};
      edge_count <= own_count;
    end
  end

  assign bits = {edge_q, decision_1};
  assign bit_valid = {valid_2, valid_2, {8{valid_q}}};

  // SHIFT REGISTERS
  logic own_clk;
  logic edge_clk;

  itc_clock_gate u_own_gate (
    .clk         (clk),
    .enable      (valid_q),
    .test_enable (scan_en),
    .gated_clk   (own_clk)
  );

  itc_clock_gate u_edge_gate (
    .clk         (clk),
    .enable      (valid_2),
    .test_enable (scan_en),
    .gated_clk   (edge_clk)
  );

  // Track r packs at position count + 3r, so at most one track completes a word per cycle.
  logic [9:0]  complete;
  logic [31:0] word [10];
  logic [7:0]  address [10];

  for (genvar r = 0; r < 10; r++) begin : g_track
    logic [30:0] shift_q;
    logic [8:0]  position;
    logic [3:0]  word_q;

    assign position = ((r < 8) ? own_count : edge_count) + 9'(3 * r);
    assign complete[r] = bit_valid[r] & (position[4:0] == 5'd31);
    assign word[r] = {bits[r], shift_q[30:0]};
    assign address[r] = {4'(r), position[8:5]};

    if (r < 8) begin : g_own
      always_ff @(posedge own_clk or negedge rst_n) begin
        if (!rst_n) begin
          shift_q <= '0;
        end else begin
          shift_q <= {bits[r], shift_q[30:1]};
        end
      end
    end else begin : g_edge
      always_ff @(posedge edge_clk or negedge rst_n) begin
        if (!rst_n) begin
          shift_q <= '0;
        end else begin
          shift_q <= {bits[r], shift_q[30:1]};
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        word_q <= '0;
      end else if (complete[r]) begin
        word_q <= word_q + 4'd1;
      end
    end

    assign assembling[4*r +: 4] = word_q;
  end

  // COMPLETED WORD
  always_comb begin
    word_data = '0;
    word_addr = '0;
    for (int r = 0; r < 10; r++) begin
      word_data = word_data | (word[r] & {32{complete[r]}});
      word_addr = word_addr | (address[r] & {8{complete[r]}});
    end
  end

  assign word_complete = |complete;

endmodule
