VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 18 ;
    - spare_g000_nand2_0 sg13g2_nand2_1 + PLACED ( 10000 10000 ) N ;
    - spare_g000_nor2_0 sg13g2_nor2_1 + PLACED ( 20000 10000 ) N ;
    - spare_g000_flop_0 sg13g2_dfrbp_1 + PLACED ( 30000 10000 ) N ;
    - spare_g001_nand2_0 sg13g2_nand2_1 + PLACED ( 200000 10000 ) N ;
    - tie_spare_g000 sg13g2_tielo + PLACED ( 5000 10000 ) N ;
    - tie_spare_g001 sg13g2_tielo + PLACED ( 195000 10000 ) N ;
    - r_a sg13g2_dfrbp_1 + PLACED ( 50000 50000 ) N ;
    - r_b sg13g2_dfrbp_1 + PLACED ( 60000 50000 ) N ;
    - r_y sg13g2_dfrbp_1 + PLACED ( 70000 50000 ) N ;
    - leaf sg13g2_buf_4 + PLACED ( 40000 40000 ) N ;
    - u_regs.u_metal_rev.g_bit\[0\].u_high sg13g2_tiehi + PLACED ( 100000 80000 ) N ;
    - u_regs.u_metal_rev.g_bit\[0\].u_low sg13g2_tielo + PLACED ( 105000 80000 ) N ;
    - u_regs.u_metal_rev.g_bit\[1\].u_high sg13g2_tiehi + PLACED ( 110000 80000 ) N ;
    - u_regs.u_metal_rev.g_bit\[1\].u_low sg13g2_tielo + PLACED ( 115000 80000 ) N ;
    - u_regs.u_metal_rev.g_bit\[2\].u_high sg13g2_tiehi + PLACED ( 120000 80000 ) N ;
    - u_regs.u_metal_rev.g_bit\[2\].u_low sg13g2_tielo + PLACED ( 125000 80000 ) N ;
    - u_regs.u_metal_rev.g_bit\[3\].u_high sg13g2_tiehi + PLACED ( 130000 80000 ) N ;
    - u_regs.u_metal_rev.g_bit\[3\].u_low sg13g2_tielo + PLACED ( 135000 80000 ) N ;
END COMPONENTS
NETS 11 ;
    - tie_spare_g000_out ( tie_spare_g000 L_LO ) ( spare_g000_nand2_0 A ) ( spare_g000_nand2_0 B ) ( spare_g000_nor2_0 A ) ( spare_g000_nor2_0 B ) ( spare_g000_flop_0 D ) ( spare_g000_flop_0 CLK ) ( spare_g000_flop_0 RESET_B ) + USE SIGNAL ;
    - tie_spare_g001_out ( tie_spare_g001 L_LO ) ( spare_g001_nand2_0 A ) ( spare_g001_nand2_0 B ) + USE SIGNAL ;
    - a ( r_a Q ) + USE SIGNAL ;
    - b ( r_b Q ) + USE SIGNAL ;
    - y ( r_y Q ) ( r_a D ) + USE SIGNAL ;
    - clk_leaf ( leaf X ) ( r_a CLK ) ( r_b CLK ) ( r_y CLK ) + USE SIGNAL ;
    - rev0 ( u_regs.u_metal_rev.g_bit\[0\].u_low L_LO ) ( r_b D ) + USE SIGNAL ;
    - rev1 ( u_regs.u_metal_rev.g_bit\[1\].u_low L_LO ) ( r_b RESET_B ) + USE SIGNAL ;
    - rev2 ( u_regs.u_metal_rev.g_bit\[2\].u_low L_LO ) ( r_b RESET_B ) + USE SIGNAL ;
    - rev3 ( u_regs.u_metal_rev.g_bit\[3\].u_low L_LO ) ( r_b RESET_B ) + USE SIGNAL ;
    - used ( spare_g000_nand2_0 Y ) ( r_y D ) + USE SIGNAL ;
END NETS
END DESIGN
