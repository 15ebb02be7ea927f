module sitges_trp (clk,
    a,
    q);
 input clk;
 input a;
 output q;

 wire n1;
 wire n2;
 wire n6;
 wire n7;
 wire \u_fit.s1_rate[2] ;

 sg13g2_sdfrbpq_2 \u_fit.s1_rate[2]$_DFF_P_  (.Q(\u_fit.s1_rate[2] ),
    .CLK(clk),
    .RESET_B(n2),
    .SCD(a),
    .D(n1),
    .SCE(n2));
 sg13g2_mux2_1 _0100_ (.A0(\u_fit.s1_rate[2] ),
    .A1(a),
    .S(n2),
    .X(n1));
 sg13g2_sdfrbpq_1 \u_window.slot_valid[0]$_DFF_P_  (.Q(q),
    .CLK(clk),
    .RESET_B(n2),
    .SCD(a),
    .D(n6),
    .SCE(n2));
 sg13g2_mux2_1 _0101_ (.A0(a),
    .A1(n7),
    .S(n2),
    .X(n6));
 sg13g2_nand2_1 _1234_ (.A(a),
    .B(q),
    .Y(n7));
 sg13g2_tiehi _0102_ (.L_HI(n2));
endmodule
