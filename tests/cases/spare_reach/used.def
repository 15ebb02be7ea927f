VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_used_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 500000 300000 ) ;
COMPONENTS 5 ;
    - logic_a sg13g2_nand2_1 + PLACED ( 99040 98110 ) N ;
    - spare_g000_nand2_0 sg13g2_nand2_1 + PLACED ( 299040 98110 ) N ;
    - spare_g000_nand2_1 sg13g2_nand2_1 + PLACED ( 99040 198110 ) N ;
    - spare_g001_nand2_0 sg13g2_nand2_1 + PLACED ( 399040 238110 ) N ;
    - tie_spare_g000 sg13g2_tielo + PLACED ( 200000 280000 ) N ;
END COMPONENTS
NETS 3 ;
    - n1 ( logic_a Y ) ( spare_g000_nand2_0 A ) ( spare_g000_nand2_0 B ) + USE SIGNAL ;
    - eco_n1 ( spare_g000_nand2_0 Y ) ( logic_a A )
      ( logic_a B ) + USE SIGNAL ;
    - tie_spare_g000_out ( tie_spare_g000 L_LO ) ( spare_g000_nand2_1 A ) ( spare_g000_nand2_1 B )
      ( spare_g001_nand2_0 A ) ( spare_g001_nand2_0 B ) + USE SIGNAL
      + ROUTED Metal2 ( 100000 200000 ) ( * 280000 )
      NEW Metal3 ( 100000 280000 ) ( 400000 * ) ;
END NETS
END DESIGN
