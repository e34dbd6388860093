// Canceller of the eight tracks, with the cleaned samples and own decisions carried to the correlator.
module itc_canceller
  import itc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [87:0]                  delayed,         // {u[7:0], x[79:0]} from the read-data flops
  input  logic [8*TAPS-1:0]            right_bits,
  input  logic [8*TAPS-1:0]            left_bits,
  input  logic [7:0]                   right_fill,
  input  logic [7:0]                   left_fill,
  input  logic [8*TAPS*COEF_BITS-1:0]  coef_right,
  input  logic [8*TAPS*COEF_BITS-1:0]  coef_left,
  output logic [79:0]                  det_sample,
  output logic [79:0]                  corr_sample,
  output logic [7:0]                   corr_tentative
);

  // TRACKS
  for (genvar k = 0; k < 8; k++) begin : g_track
    itc_canceller_track u_track (
      .clk        (clk),
      .rst_n      (rst_n),
      .sample     (delayed[SAMPLE_BITS*k +: SAMPLE_BITS]),
      .right_bits (right_bits[TAPS*k +: TAPS]),
      .left_bits  (left_bits[TAPS*k +: TAPS]),
      .right_fill (right_fill[k]),
      .left_fill  (left_fill[k]),
      .coef_right (coef_right[TAPS*COEF_BITS*k +: TAPS*COEF_BITS]),
      .coef_left  (coef_left[TAPS*COEF_BITS*k +: TAPS*COEF_BITS]),
      .det_sample (det_sample[SAMPLE_BITS*k +: SAMPLE_BITS])
    );
  end

  // CORRELATOR ALIGNMENT
  // Samples leave at E+5 and reach the correlator at E+8, decisions leave the read-data
  // flops at E+2.
  logic [79:0] sample_6;
  logic [79:0] sample_7;
  logic [7:0]  tentative [6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_6 <= '0;
      sample_7 <= '0;
      corr_sample <= '0;
      for (int s = 0; s < 6; s++) begin
        tentative[s] <= '0;
      end
    end else begin
      sample_6 <= det_sample;
      sample_7 <= sample_6;
      corr_sample <= sample_7;
      tentative[0] <= delayed[87:80];
      for (int s = 1; s < 6; s++) begin
        tentative[s] <= tentative[s-1];
      end
    end
  end

  assign corr_tentative = tentative[5];

endmodule
