// Reset select: the synchronized reset in function, the reset pin in test.
module itc_reset_mux (
  input  logic synchronized_rst_n,
  input  logic pin_rst_n,
  input  logic select_test,
  output logic rst_out_n
);

  sg13g2_mux2_2 u_cell (
    .A0 (synchronized_rst_n),
    .A1 (pin_rst_n),
    .S  (select_test),
    .X  (rst_out_n)
  );

endmodule
