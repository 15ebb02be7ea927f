VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sitges_trp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 300000 ) ;
COMPONENTS 16 ;
    - f0 sg13g2_sdfrbpq_1 + PLACED ( 20000 15120 ) N ;
    - f1 sg13g2_sdfrbpq_1 + PLACED ( 40160 15120 ) N ;
    - f2 sg13g2_sdfrbpq_1 + PLACED ( 60320 15120 ) N ;
    - f3 sg13g2_sdfrbpq_1 + PLACED ( 80480 15120 ) N ;
    - f4 sg13g2_sdfrbpq_1 + PLACED ( 100640 15120 ) N ;
    - f5 sg13g2_sdfrbpq_1 + PLACED ( 120800 15120 ) N ;
    - f6 sg13g2_sdfrbpq_1 + PLACED ( 140960 15120 ) N ;
    - f7 sg13g2_sdfrbpq_1 + PLACED ( 161120 15120 ) N ;
    - spare_g000_mux2_0 sg13g2_mux2_1 + PLACED ( 181280 15120 ) N ;
    - spare_g000_flop_0 sg13g2_dfrbp_1 + PLACED ( 201440 15120 ) N ;
    - spare_g001_flop_0 sg13g2_dfrbp_1 + PLACED ( 221600 15120 ) N ;
    - tie_spare_g000 sg13g2_tielo + PLACED ( 241760 15120 ) N ;
    - spare_g000_nand2_0 sg13g2_nand2_1 + PLACED ( 261920 15120 ) N ;
    - spare_g001_mux2_0 sg13g2_mux2_1 + PLACED ( 282080 15120 ) N ;
    - u_ram_off sg13g2_tielo + PLACED ( 302240 15120 ) N ;
    - u_ram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 20000 100000 ) N ;
END COMPONENTS
PINS 24 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - axi_clk + NET axi_clk + DIRECTION INPUT + USE SIGNAL ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - axi_rst_n + NET axi_rst_n + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 27 ;
    - clk ( PIN clk ) ( f0 CLK ) ( f1 CLK ) ( f2 CLK ) ( f3 CLK ) ( f4 CLK ) ( f5 CLK ) ( f6 CLK ) ( spare_g000_flop_0 CLK ) ( spare_g001_flop_0 CLK ) + USE SIGNAL ;
    - axi_clk ( PIN axi_clk ) ( f7 CLK ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( f0 RESET_B ) ( f1 RESET_B ) ( f2 RESET_B ) ( f3 RESET_B ) ( f4 RESET_B ) ( f5 RESET_B ) ( f6 RESET_B ) ( spare_g000_flop_0 RESET_B ) ( spare_g001_flop_0 RESET_B ) + USE SIGNAL ;
    - axi_rst_n ( PIN axi_rst_n ) ( f7 RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( f0 SCE ) ( f1 SCE ) ( f2 SCE ) ( f3 SCE ) ( f4 SCE ) ( f5 SCE ) ( f6 SCE ) ( f7 SCE ) ( spare_g000_mux2_0 S ) + USE SIGNAL ;
    - din ( PIN din ) ( f0 D ) ( f1 D ) ( f2 D ) ( f3 D ) ( f4 D ) ( f5 D ) ( f6 D ) ( f7 D ) ( spare_g000_mux2_0 A0 ) ( spare_g001_flop_0 D ) + USE SIGNAL ;
    - dout ( PIN dout ) ( spare_g001_flop_0 Q ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0 SCD ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( f1 SCD ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( f2 SCD ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( f3 SCD ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( f4 SCD ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( f5 SCD ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( f6 SCD ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( f7 SCD ) + USE SIGNAL ;
    - q0 ( f0 Q ) ( spare_g000_mux2_0 A1 ) + USE SIGNAL ;
    - eco_d ( spare_g000_mux2_0 X ) ( spare_g000_flop_0 D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( spare_g000_flop_0 Q ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( f1 Q ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( f2 Q ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( f3 Q ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( f4 Q ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( f5 Q ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( f6 Q ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( f7 Q ) + USE SIGNAL ;
    - tie_spare_g000_out ( tie_spare_g000 L_LO ) ( spare_g000_nand2_0 A ) ( spare_g000_nand2_0 B ) ( spare_g001_mux2_0 A0 ) ( spare_g001_mux2_0 A1 ) ( spare_g001_mux2_0 S ) + USE SIGNAL ;
    - ram_off ( u_ram_off L_LO ) ( u_ram A_MEN ) ( u_ram B_MEN ) + USE SIGNAL ;
END NETS
END DESIGN
