VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN itc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4300000 2158380 ) ;
ROW ROW_0 CoreSite 0 3780 FS DO 10000 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_group0 itc_group + FIXED ( 10080 18900 ) N ;
    - u_group1 itc_group + FIXED ( 1185200 18900 ) N ;
    - u_group2 itc_group + FIXED ( 2360320 18900 ) N ;
    - u_group3 itc_group + FIXED ( 3535440 18900 ) N ;
END COMPONENTS
END DESIGN
