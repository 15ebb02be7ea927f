VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 300000 ) ;
COMPONENTS 16 ;
    - spare_g000_nand2_0 sg13g2_nand2_1 + PLACED ( 99040 98110 ) N ;
    - spare_g000_nor2_0 sg13g2_nor2_1 + PLACED ( 109040 98110 ) N ;
    - spare_g000_inv_0 sg13g2_inv_1 + PLACED ( 119280 98110 ) N ;
    - spare_g000_a21oi_0 sg13g2_a21oi_1 + PLACED ( 128800 98110 ) N ;
    - spare_g000_o21ai_0 sg13g2_o21ai_1 + PLACED ( 138800 98110 ) N ;
    - spare_g000_mux2_0 sg13g2_mux2_1 + PLACED ( 147600 98110 ) N ;
    - spare_g000_xor2_0 sg13g2_xor2_1 + PLACED ( 158080 98110 ) N ;
    - spare_g000_buf_0 sg13g2_buf_2 + PLACED ( 168800 98110 ) N ;
    - spare_g000_flop_0 sg13g2_dfrbp_1 + PLACED ( 173040 98110 ) N ;
    - logic_a sg13g2_nand2_1 + PLACED ( 99040 198110 ) N ;
    - logic_b sg13g2_a21oi_1 + PLACED ( 298800 98110 ) N ;
    - logic_c sg13g2_xor2_1 + PLACED ( 18080 18110 ) FS ;
    - tie_far sg13g2_tielo + PLACED ( 388000 288000 ) N ;
    - FILLER_0_1 sg13g2_fill_1 + PLACED ( 388000 280440 ) N ;
    - FILLER_0_2 sg13g2_decap_4 + PLACED ( 380000 280440 ) N ;
    - u_ram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 390000 10000 ) N ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
