VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN feed_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 120000 ) ;
SPECIALNETS 3 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 2000 3780 ) ( 198000 3780 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 20000 0 ) ( 20000 120000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 100000 0 ) ( 100000 120000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 150000 70000 ) ( 150000 110000 )
      NEW Metal5 0 + SHAPE STRIPE ( 20000 60000 ) via5_6_4000_4420_4_4_840_840
      + RECT TopMetal1 ( 178000 0 ) ( 182000 120000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 2000 7560 ) ( 198000 7560 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 60000 0 ) ( 60000 120000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 140000 0 ) ( 140000 50000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 140000 50000 ) ( * 120000 ) ;
    - clk ( * CLK ) + USE CLOCK
      + ROUTED TopMetal1 2000 ( 120000 0 ) ( 120000 120000 ) ;
END SPECIALNETS
END DESIGN
