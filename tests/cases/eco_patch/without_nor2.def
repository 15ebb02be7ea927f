VERSION 5.8 ;
DESIGN sitges_trp ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 6 ;
    - u_regs.u_metal_rev.g_bit\[0\].u_low sg13g2_tielo + PLACED ( 10000 10000 ) N ;
    - u_regs.u_metal_rev.g_bit\[0\].u_high sg13g2_tiehi + PLACED ( 11000 10000 ) N ;
    - g1 sg13g2_nand2_1 + PLACED ( 20000 10000 ) N ;
    - r$_DFF_ sg13g2_dfrbpq_1 + PLACED ( 30000 10000 ) N ;
    - rev$_DFF_ sg13g2_dfrbpq_1 + PLACED ( 32000 10000 ) N ;
    - spare_g000_nand2_0 sg13g2_nand2_1 + PLACED ( 41000 10000 ) N ;
END COMPONENTS
END DESIGN
