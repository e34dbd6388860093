// North port flops of the group: samples, decisions, timebase, skews and edge decisions.
module itc_group_input
  import itc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [79:0] eq_sample,
  input  logic [7:0]  eq_decision,
  input  logic        sym_valid,
  input  logic [11:0] sym_index,
  input  logic [71:0] cfg_skew,
  output logic [79:0] sample_q,
  output logic [7:0]  decision_q,
  output logic        valid_q,        // symbol captured one cycle before sample_q's
  output logic [11:0] index_q,
  output logic [71:0] skew_q,
  output logic        edge_west_out,
  output logic        edge_east_out
);

  // The edge decisions have their own flops next to the corner pins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_q <= '0;
      decision_q <= '0;
      valid_q <= 1'b0;
      index_q <= '0;
      edge_west_out <= 1'b0;
      edge_east_out <= 1'b0;
    end else begin
      sample_q <= eq_sample;
      decision_q <= eq_decision;
      valid_q <= sym_valid;
      index_q <= sym_index;
      edge_west_out <= eq_decision[0];
      edge_east_out <= eq_decision[7];
    end
  end

  // SKEW FLOPS
  // The skews change only on a register write, so their flops are clocked only when the port
  // differs from them.
  logic skew_clk;

  itc_clock_gate u_skew_gate (
    .clk         (clk),
    .enable      (cfg_skew != skew_q),
    .test_enable (scan_en),
    .gated_clk   (skew_clk)
  );

  always_ff @(posedge skew_clk or negedge rst_n) begin
    if (!rst_n) begin
      skew_q <= '0;
    end else begin
      skew_q <= cfg_skew;
    end
  end

endmodule
