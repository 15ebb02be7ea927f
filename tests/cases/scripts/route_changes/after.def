VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
VIAS 1 ;
    - via_pair + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 6 ;
    - u_buf sg13g2_buf_1 + PLACED ( 9600 3780 ) N ;
    - u_and sg13g2_and2_1 + PLACED ( 19200 13860 ) N ;
    - u_flop\[0\] sg13g2_dfrbp_1 + PLACED ( 21600 23940 ) N ;
    - u_inv sg13g2_inv_1 + PLACED ( 29760 23940 ) N ;
    - u_spare sg13g2_nand2_1 + PLACED ( 35520 23940 ) N ;
    - u_load sg13g2_inv_1 + PLACED ( 35520 30240 ) N ;
END COMPONENTS
PINS 2 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 400 )
        + PLACED ( 0 5000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal4 ( -100 0 ) ( 100 400 )
        + PLACED ( 23000 0 ) N ;
END PINS
NETS 7 ;
    - data_in ( PIN data_in ) ( u_buf A ) + USE SIGNAL
      + ROUTED Metal2 ( 0 5000 ) ( 10000 * )
      NEW Metal1 ( 10000 5000 ) Via1_XY ;
    - keep ( u_buf X ) ( u_and A ) + USE SIGNAL
      + ROUTED Metal2 ( 12000 5000 ) ( * 15000 ) RECT ( -100 0 100 400 )
      NEW Metal3 ( 12000 15000 ) ( 20000 * 0 )
      NEW Metal2 ( 12000 15000 ) Via2_YX ;
    - jog ( u_and X ) ( u_flop\[0\] D ) + USE SIGNAL
      + ROUTED Metal2 ( 22000 15000 ) ( * 20000 )
      NEW Metal2 ( 22000 20000 ) ( 22480 * )
      NEW Metal2 ( 22480 20000 ) ( * 25000 )
      NEW Metal2 ( 22480 25000 ) ( 22000 * )
      NEW Metal1 ( 22000 25000 ) Via1_YY ;
    - flop_q\[0\] ( u_flop\[0\] Q ) ( u_inv A ) ( u_spare A ) + USE SIGNAL
      + ROUTED Metal3 ( 24000 25000 ) ( 30000 * )
      NEW Metal3 ( 30000 25000 ) ( 36000 * )
      NEW Metal2 ( 24000 25000 ) Via2_XY ;
    - clk ( PIN clk ) ( u_flop\[0\] CLK ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED Metal4 TAPER ( 23000 0 ) ( * 20000 )
      NEW Metal3 ( 23000 20000 ) Via3_XY
      NEW Metal2 ( 23000 20000 ) Via2_YX
      NEW Metal1 ( 23000 24500 ) via_pair N ( * 20000 ) ;
    - lonely ( u_inv Y ) + USE SIGNAL ;
    - eco_net ( u_spare Y ) ( u_load A ) + USE SIGNAL + SOURCE NETLIST
      + ROUTED Metal1 ( 36500 25000 ) via_pair ( * 30000 )
      NEW Metal1 ( 36500 30000 ) Via1_XY ;
END NETS
END DESIGN
