VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN feed_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 120000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 2000 3780 ) ( 198000 3780 )
      NEW Metal5 2000 + SHAPE STRIPE ( 20000 0 ) ( 20000 120000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 2000 7560 ) ( 198000 7560 )
      NEW Metal5 2000 + SHAPE STRIPE ( 60000 0 ) ( 60000 120000 ) ;
END SPECIALNETS
END DESIGN
