// Behavioural stand-ins for the kit cells that the RTL instantiates, for Verilator builds outside sign-off.
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable_latch;

  always_latch
    if (!CLK)
      enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;

endmodule

module sg13g2_mux2_2 (
  output X,
  input  A0,
  input  A1,
  input  S
);

  assign X = S ? A1 : A0;

endmodule
