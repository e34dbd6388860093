VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN itc_group ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1085280 1731240 ) ;
COMPONENTS 50 ;
    - u_sample_delay0 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 3360 1571590 ) N ;
    - u_sample_delay1 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 3360 1343900 ) FS ;
    - u_sample_delay2 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 3360 1188030 ) N ;
    - u_history RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 3360 960340 ) FS ;
    - u_accumulator RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 3360 822660 ) N ;
    - spare_00_tie_low0 sg13g2_tielo + FIXED ( 774240 90720 ) N ;
    - spare_00_inv0 sg13g2_inv_2 + FIXED ( 776160 90720 ) N ;
    - spare_00_inv1 sg13g2_inv_2 + FIXED ( 778080 90720 ) N ;
    - spare_00_buf0 sg13g2_buf_4 + FIXED ( 780000 90720 ) N ;
    - spare_00_buf1 sg13g2_buf_4 + FIXED ( 783840 90720 ) N ;
    - spare_00_nand0 sg13g2_nand2_1 + FIXED ( 787680 90720 ) N ;
    - spare_00_nand1 sg13g2_nand2_1 + FIXED ( 789600 90720 ) N ;
    - spare_00_tie_low1 sg13g2_tielo + FIXED ( 791520 90720 ) N ;
    - spare_00_nor0 sg13g2_nor2_1 + FIXED ( 793440 90720 ) N ;
    - spare_00_nor1 sg13g2_nor2_1 + FIXED ( 795360 90720 ) N ;
    - spare_00_aoi0 sg13g2_a21oi_1 + FIXED ( 797280 90720 ) N ;
    - spare_00_oai0 sg13g2_o21ai_1 + FIXED ( 799680 90720 ) N ;
    - spare_00_tie_low2 sg13g2_tielo + FIXED ( 802080 90720 ) N ;
    - spare_00_mux0 sg13g2_mux2_1 + FIXED ( 804000 90720 ) N ;
    - spare_00_xor0 sg13g2_xor2_1 + FIXED ( 808800 90720 ) N ;
    - spare_00_tie_high sg13g2_tiehi + FIXED ( 812640 90720 ) N ;
    - spare_00_flop0 sg13g2_sdfrbp_1 + FIXED ( 814560 90720 ) N ;
    - spare_00_tie_low3 sg13g2_tielo + FIXED ( 832800 90720 ) N ;
    - spare_00_flop1 sg13g2_sdfrbp_1 + FIXED ( 834720 90720 ) N ;
    - spare_01_tie_low0 sg13g2_tielo + FIXED ( 100320 1712340 ) FS ;
    - spare_01_inv0 sg13g2_inv_2 + FIXED ( 102240 1712340 ) FS ;
    - spare_01_inv1 sg13g2_inv_2 + FIXED ( 104160 1712340 ) FS ;
    - spare_01_buf0 sg13g2_buf_4 + FIXED ( 106080 1712340 ) FS ;
    - spare_01_buf1 sg13g2_buf_4 + FIXED ( 109920 1712340 ) FS ;
    - spare_01_nand0 sg13g2_nand2_1 + FIXED ( 113760 1712340 ) FS ;
    - spare_01_nand1 sg13g2_nand2_1 + FIXED ( 115680 1712340 ) FS ;
    - spare_01_tie_low1 sg13g2_tielo + FIXED ( 117600 1712340 ) FS ;
    - spare_01_nor0 sg13g2_nor2_1 + FIXED ( 119520 1712340 ) FS ;
    - spare_01_nor1 sg13g2_nor2_1 + FIXED ( 121440 1712340 ) FS ;
    - spare_01_aoi0 sg13g2_a21oi_1 + FIXED ( 123360 1712340 ) FS ;
    - spare_01_oai0 sg13g2_o21ai_1 + FIXED ( 125760 1712340 ) FS ;
    - spare_01_tie_low2 sg13g2_tielo + FIXED ( 128160 1712340 ) FS ;
    - spare_01_mux0 sg13g2_mux2_1 + FIXED ( 130080 1712340 ) FS ;
    - spare_01_xor0 sg13g2_xor2_1 + FIXED ( 134880 1712340 ) FS ;
    - spare_01_tie_high sg13g2_tiehi + FIXED ( 138720 1712340 ) FS ;
    - spare_01_flop0 sg13g2_sdfrbp_1 + FIXED ( 140640 1712340 ) FS ;
    - spare_01_tie_low3 sg13g2_tielo + FIXED ( 158880 1712340 ) FS ;
    - spare_01_flop1 sg13g2_sdfrbp_1 + FIXED ( 160800 1712340 ) FS ;
    - u_source0 sg13g2_buf_4 + PLACED ( 760800 90720 ) N ;
    - u_source1 sg13g2_buf_4 + PLACED ( 764640 90720 ) N ;
    - u_load0 sg13g2_inv_2 + PLACED ( 768480 90720 ) N ;
    - u_load1 sg13g2_inv_2 + PLACED ( 100320 1693440 ) N ;
    - u_hold0 sg13g2_nand2_1 + PLACED ( 814560 94500 ) FS ;
    - u_hold1 sg13g2_nand2_1 + PLACED ( 816480 94500 ) FS ;
    - u_hold2 sg13g2_nand2_1 + PLACED ( 818400 94500 ) FS ;
END COMPONENTS
PINS 2 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -360 ) ( 130 360 )
        + PLACED ( 760320 1730880 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -130 -360 ) ( 130 360 )
        + PLACED ( 770400 1730880 ) N ;
END PINS
NETS 16 ;
    - spare_00_low0 ( spare_00_tie_low0 L_LO ) ( spare_00_inv1 A ) ( spare_00_buf0 A ) ( spare_00_buf1 A ) ( spare_00_nand1 A ) ( spare_00_nand1 B ) ;
    - signal_a ( u_source0 X ) ( spare_00_nand0 A ) ( spare_00_inv0 A ) ;
    - signal_b ( u_source1 X ) ( spare_00_nand0 B ) ;
    - eco_nand ( spare_00_nand0 Y ) ( u_load0 A ) ;
    - spare_00_low1 ( spare_00_tie_low1 L_LO ) ( spare_00_nor0 A ) ( spare_00_nor0 B ) ( spare_00_nor1 A ) ( spare_00_nor1 B ) ( spare_00_aoi0 A1 ) ( spare_00_aoi0 A2 ) ( spare_00_aoi0 B1 ) ( spare_00_oai0 A1 ) ;
    - spare_00_low2 ( spare_00_oai0 A2 ) ( spare_00_oai0 B1 ) ( spare_00_tie_low2 L_LO ) ( spare_00_mux0 A0 ) ( spare_00_mux0 A1 ) ( spare_00_mux0 S ) ( spare_00_xor0 A ) ( spare_00_xor0 B ) ( spare_00_flop0 D ) ;
    - spare_00_high ( spare_00_tie_high L_HI ) ( spare_00_flop0 RESET_B ) ( spare_00_flop1 RESET_B ) ( u_hold0 A ) ( u_hold0 B ) ( u_hold1 A ) ( u_hold1 B ) ( u_hold2 A ) ( u_hold2 B ) ;
    - spare_00_low3 ( spare_00_flop0 SCD ) ( spare_00_flop0 SCE ) ( spare_00_flop0 CLK ) ( spare_00_tie_low3 L_LO ) ( spare_00_flop1 D ) ( spare_00_flop1 SCD ) ( spare_00_flop1 SCE ) ( spare_00_flop1 CLK ) ;
    - spare_01_low0 ( spare_01_tie_low0 L_LO ) ( spare_01_inv0 A ) ( spare_01_inv1 A ) ( spare_01_buf0 A ) ( spare_01_buf1 A ) ( spare_01_nand0 A ) ( spare_01_nand0 B ) ( spare_01_nand1 A ) ( spare_01_nand1 B ) ;
    - eco_buffer ( spare_01_buf0 X ) ( u_load1 A ) ;
    - spare_01_low1 ( spare_01_tie_low1 L_LO ) ( spare_01_nor0 A ) ( spare_01_nor0 B ) ( spare_01_nor1 A ) ( spare_01_nor1 B ) ( spare_01_aoi0 A1 ) ( spare_01_aoi0 A2 ) ( spare_01_aoi0 B1 ) ( spare_01_oai0 A1 ) ;
    - spare_01_low2 ( spare_01_oai0 A2 ) ( spare_01_oai0 B1 ) ( spare_01_tie_low2 L_LO ) ( spare_01_mux0 A0 ) ( spare_01_mux0 A1 ) ( spare_01_mux0 S ) ( spare_01_xor0 A ) ( spare_01_xor0 B ) ( spare_01_flop0 D ) ;
    - spare_01_high ( spare_01_tie_high L_HI ) ( spare_01_flop0 RESET_B ) ( spare_01_flop1 RESET_B ) ;
    - spare_01_low3 ( spare_01_flop0 SCE ) ( spare_01_flop0 CLK ) ( spare_01_tie_low3 L_LO ) ( spare_01_flop1 D ) ( spare_01_flop1 SCD ) ( spare_01_flop1 SCE ) ( spare_01_flop1 CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( spare_01_flop0 SCD ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( spare_01_flop0 Q ) ;
END NETS
END DESIGN
