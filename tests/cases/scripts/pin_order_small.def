VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pin_order_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 120000 ) ;
COMPONENTS 0 ;
END COMPONENTS
PINS 18 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -42000 -60000 ) ( -38000 60000 )
        + LAYER TopMetal1 ( -2000 58360 ) ( 2000 60000 )
        + LAYER TopMetal1 ( -2000 -60000 ) ( 2000 -58360 )
        + LAYER TopMetal1 ( -2000 -60000 ) ( 2000 60000 )
        + LAYER TopMetal1 ( 38000 -60000 ) ( 42000 60000 )
        + FIXED ( 80000 60000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 120000 119500 ) N ;
    - lo_valid + NET lo_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 90000 ) N ;
    - raw_in[0] + NET raw_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 60000 ) N ;
    - raw_out[0] + NET raw_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 199500 60000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 125040 119500 ) N ;
    - s_axi_awvalid + NET s_axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 140160 119500 ) N ;
    - s_axi_rdata[0] + NET s_axi_rdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -500 -100 ) ( 500 100 )
        + FIXED ( 145200 119500 ) E ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 130080 119500 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 20160 500 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 22560 500 ) N ;
    - up_data[0] + NET up_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 22680 ) N ;
    - up_data[1] + NET up_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 24360 ) N ;
    - up_ready + NET up_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 21000 ) N ;
    - up_valid + NET up_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 19740 ) N ;
    - valve_data[0] + NET valve_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 199500 31500 ) N ;
    - valve_ready + NET valve_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 199500 30240 ) N ;
    - valve_valid + NET valve_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 199500 28980 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 40000 0 ) ( 40000 120000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 80000 0 ) ( 80000 120000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 120000 0 ) ( 120000 120000 )
      ;
END SPECIALNETS
NETS 17 ;
    - clk ( PIN clk ) + USE SIGNAL ;
    - lo_valid ( PIN lo_valid ) + USE SIGNAL ;
    - raw_in[0] ( PIN raw_in[0] ) + USE SIGNAL ;
    - raw_out[0] ( PIN raw_out[0] ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) + USE SIGNAL ;
    - s_axi_awvalid ( PIN s_axi_awvalid ) + USE SIGNAL ;
    - s_axi_rdata[0] ( PIN s_axi_rdata[0] ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
    - up_data[0] ( PIN up_data[0] ) + USE SIGNAL ;
    - up_data[1] ( PIN up_data[1] ) + USE SIGNAL ;
    - up_ready ( PIN up_ready ) + USE SIGNAL ;
    - up_valid ( PIN up_valid ) + USE SIGNAL ;
    - valve_data[0] ( PIN valve_data[0] ) + USE SIGNAL ;
    - valve_ready ( PIN valve_ready ) + USE SIGNAL ;
    - valve_valid ( PIN valve_valid ) + USE SIGNAL ;
END NETS
END DESIGN
