VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 3 ;
    - u_a.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 20000 10000 ) N ;
    - u_b.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 20000 60000 ) FS ;
    - u_c sg13g2_inv_1 + PLACED ( 150000 50000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 100000 99800 ) N ;
    - a[0] + NET a[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 200 100 )
        + PLACED ( 0 30000 ) N ;
    - a[1] + NET a[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 200 100 )
        + PLACED ( 0 40000 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -200 -100 ) ( 0 100 )
        + PLACED ( 200000 50000 ) N ;
END PINS
END DESIGN
