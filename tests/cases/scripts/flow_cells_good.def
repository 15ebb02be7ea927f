VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flow_cells_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 800000 200000 ) ;
COMPONENTS 11 ;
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
END COMPONENTS
NETS 3 ;
    - n1 ( u_ram.u_macro_5 L_LO ) ( u_ram.u_macro A_BIST_EN ) + USE SIGNAL ;
    - n2 ( u_reg\[0\]$_DFF_P__7 L_HI ) ( u_reg\[0\]$_DFF_P_ RESET_B ) + USE SIGNAL
      + ROUTED Metal2 ( 16800 15120 ) ( * 11340 ) ;
    - n3 ( _1_ Y ) ( _2_ A )
      ( rebuffer7 A ) + USE SIGNAL ;
END NETS
END DESIGN
