VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN feed_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 120000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 20000 0 ) ( 20000 120000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 60000 0 ) ( 60000 28500 ) ;
END SPECIALNETS
END DESIGN
