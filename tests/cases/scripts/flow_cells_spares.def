VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flow_cells_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 800000 200000 ) ;
COMPONENTS 16 ;
    - _1_ sg13g2_nand2_1 + PLACED ( 10080 11340 ) N ;
    - _2_ sg13g2_inv_2 + PLACED ( 13440 11340 ) N ;
    - u_reg\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 16320 11340 ) N ;
    - u_reg\[0\]$_DFF_P__7 sg13g2_tiehi + PLACED ( 16320 15120 ) FS ;
    - hold12 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 40320 11340 ) N ;
    - sram_hold3 sg13g2_dlygate4sd1_1 + SOURCE TIMING + PLACED ( 50880 11340 ) N ;
    - rebuffer7 sg13g2_buf_2 + SOURCE TIMING + PLACED ( 56160 11340 ) N ;
    - u_ram.u_macro_5 sg13g2_tielo + PLACED ( 60000 30240 ) N ;
    - u_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 60000 40000 ) N ;
    - spare9 sg13g2_buf_1 + PLACED ( 66720 11340 ) N ;
    - FILLER_0_1 sg13g2_fill_2 + SOURCE DIST + PLACED ( 70080 11340 ) N ;
    - spare_g000_nand2_0 sg13g2_nand2_1 + PLACED ( 80160 11340 ) N ;
    - spare_g000_nand2_1 sg13g2_nand2_1 + PLACED ( 82080 11340 ) N ;
    - spare_g000_inv_0 sg13g2_inv_1 + PLACED ( 84000 11340 ) N ;
    - spare_g000_flop_0 sg13g2_dfrbp_1 + PLACED ( 85440 11340 ) N ;
    - tie_spare_g000 sg13g2_tielo + PLACED ( 80160 15120 ) FS ;
END COMPONENTS
NETS 6 ;
    - n1 ( u_ram.u_macro_5 L_LO ) ( u_ram.u_macro A_BIST_EN ) + USE SIGNAL ;
    - n2 ( u_reg\[0\]$_DFF_P__7 L_HI ) ( u_reg\[0\]$_DFF_P_ RESET_B ) + USE SIGNAL
      + ROUTED Metal2 ( 16800 15120 ) ( * 11340 ) ;
    - n3 ( _1_ Y ) ( rebuffer7 A ) ( spare_g000_nand2_0 A )
      ( spare_g000_nand2_0 B ) + USE SIGNAL ;
    - eco_a ( spare_g000_nand2_0 Y ) ( spare_g000_inv_0 A ) + USE SIGNAL ;
    - eco_b ( spare_g000_inv_0 Y ) ( _2_ A ) + USE SIGNAL ;
    - tie_spare_g000_out ( tie_spare_g000 L_LO ) ( spare_g000_nand2_1 A ) ( spare_g000_nand2_1 B )
      ( spare_g000_flop_0 D ) ( spare_g000_flop_0 CLK ) ( spare_g000_flop_0 RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
