VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN itc_group ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1085280 1731240 ) ;
ROW ROW_0 CoreSite 3360 3780 FS DO 2247 BY 1 STEP 480 0 ;
ROW ROW_455 CoreSite 3360 1723680 N DO 2247 BY 1 STEP 480 0 ;
PINS 14 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 24000 1730880 ) N ;
    - det_decision[0] + NET det_decision[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 63840 360 ) N ;
    - det_sample[0] + NET det_sample[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 36960 360 ) N ;
    - det_sample[1] + NET det_sample[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 43680 360 ) N ;
    - det_sample[2] + NET det_sample[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 40320 360 ) N ;
    - det_sample[3] + NET det_sample[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 57120 360 ) N ;
    - edge_west_in + NET edge_west_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 15360 1730880 ) N ;
    - edge_west_out + NET edge_west_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 18240 1730880 ) N ;
    - eq_decision[0] + NET eq_decision[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 23040 1730880 ) N ;
    - eq_sample[0] + NET eq_sample[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 19200 1730880 ) N ;
    - eq_sample[1] + NET eq_sample[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 20160 1730880 ) N ;
    - eq_sample[2] + NET eq_sample[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 21120 1730880 ) N ;
    - eq_sample[3] + NET eq_sample[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 22080 1730880 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 24960 1730880 ) N ;
END PINS
NETS 14 ;
    - clk ( PIN clk ) + USE SIGNAL ;
    - det_decision[0] ( PIN det_decision[0] ) + USE SIGNAL ;
    - det_sample[0] ( PIN det_sample[0] ) + USE SIGNAL ;
    - det_sample[1] ( PIN det_sample[1] ) + USE SIGNAL ;
    - det_sample[2] ( PIN det_sample[2] ) + USE SIGNAL ;
    - det_sample[3] ( PIN det_sample[3] ) + USE SIGNAL ;
    - edge_west_in ( PIN edge_west_in ) + USE SIGNAL ;
    - edge_west_out ( PIN edge_west_out ) + USE SIGNAL ;
    - eq_decision[0] ( PIN eq_decision[0] ) + USE SIGNAL ;
    - eq_sample[0] ( PIN eq_sample[0] ) + USE SIGNAL ;
    - eq_sample[1] ( PIN eq_sample[1] ) + USE SIGNAL ;
    - eq_sample[2] ( PIN eq_sample[2] ) + USE SIGNAL ;
    - eq_sample[3] ( PIN eq_sample[3] ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) + USE SIGNAL ;
END NETS
END DESIGN
