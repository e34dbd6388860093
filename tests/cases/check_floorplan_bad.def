VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN itc_group ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1125120 1852200 ) ;
ROW ROW_0 CoreSite 3360 3780 FS DO 2330 BY 1 STEP 480 0 ;
ROW ROW_487 CoreSite 3360 1844640 N DO 2330 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - u_sample_delay0 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 3360 1671390 ) N ;
    - u_sample_delay1 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 3360 1473930 ) N ;
    - u_sample_delay2 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 3360 1317330 ) N ;
    - u_history RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 3360 1119870 ) FS ;
    - u_accumulator RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 3360 981270 ) N ;
    - u_port_flop sg13g2_dfrbp_1 + PLACED ( 400000 1112310 ) N ;
END COMPONENTS
PINS 3 ;
    - det_sample[0] + NET det_sample[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -360 ) ( 130 360 )
        + PLACED ( 73440 1851840 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -130 -360 ) ( 130 360 )
        + PLACED ( 500160 1851840 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -360 ) ( 130 360 )
        + PLACED ( 510240 1851840 ) N ;
END PINS
NETS 3 ;
    - det_sample[0] ( PIN det_sample[0] )
      + ROUTED TopMetal1 ( 73440 1700000 ) ( * 1851840 ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
