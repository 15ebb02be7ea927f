VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 7 ;
    - clkbuf_0_clk sg13g2_buf_8 + PLACED ( 100000 150000 ) N ;
    - clkbuf_1_clk sg13g2_buf_16 + PLACED ( 90000 90000 ) N ;
    - gate sg13g2_slgcp_1 + PLACED ( 60000 60000 ) N ;
    - en sg13g2_sdfrbpq_1 + PLACED ( 50000 50000 ) N ;
    - f0 sg13g2_sdfrbpq_1 + PLACED ( 20000 20000 ) N ;
    - f1 sg13g2_sdfrbpq_1 + PLACED ( 30000 20000 ) N ;
    - f2 sg13g2_sdfrbpq_1 + PLACED ( 40000 20000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 100000 200000 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0 ( clkbuf_0_clk X ) ( clkbuf_1_clk A ) + USE CLOCK ;
    - clknet_1 ( clkbuf_1_clk X ) ( gate CLK ) ( f0 CLK )
      ( f1 CLK ) ( en CLK ) + USE CLOCK ;
    - enable ( en Q ) ( gate GATE ) + USE SIGNAL ;
    - gclk ( gate GCLK ) ( f2 CLK ) + USE CLOCK ;
END NETS
END DESIGN
