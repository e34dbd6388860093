module scan_chain_broken (clk,
    rst_n,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire a0;
 wire a1;
 wire a2;
 wire b0;
 wire b1;
 wire b2;
 wire stray;

 sg13g2_sdfrbp_1 \a_reg[0]$_DFF_PN0_  (.RESET_B(rst_n),
    .SCD(scan_in[0]),
    .Q(a0),
    .CLK(clk),
    .D(a2),
    .SCE(scan_en));
 sg13g2_sdfrbp_1 \a_reg[1]$_DFF_PN0_  (.RESET_B(rst_n),
    .SCD(a0),
    .Q(a1),
    .CLK(clk),
    .D(a0),
    .SCE(scan_en));
 sg13g2_sdfrbp_1 \a_reg[2]$_DFF_PN0_  (.RESET_B(rst_n),
    .SCD(a1),
    .Q(a2),
    .CLK(clk),
    .D(a1),
    .SCE(scan_en));
 sg13g2_buf_2 scan_out_buffer0 (.A(a2),
    .X(scan_out[0]));
 sg13g2_sdfrbp_1 \b_reg[0]$_DFF_PN0_  (.RESET_B(rst_n),
    .SCD(scan_in[1]),
    .Q(b0),
    .CLK(clk),
    .D(b2),
    .SCE(scan_en));
 sg13g2_sdfrbp_1 \b_reg[1]$_DFF_PN0_  (.RESET_B(rst_n),
    .SCD(stray),
    .Q(b1),
    .CLK(clk),
    .D(b0),
    .SCE(scan_en));
 sg13g2_sdfrbp_1 \b_reg[2]$_DFF_PN0_  (.RESET_B(rst_n),
    .SCD(b1),
    .Q(b2),
    .CLK(clk),
    .D(b1),
    .SCE(scan_en));
 sg13g2_buf_2 scan_out_buffer1 (.A(b2),
    .X(scan_out[1]));
endmodule
