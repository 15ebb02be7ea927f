module flow_cells_case (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n3;
  wire q;
  sg13g2_nand2_1 _1_ (
    .A(a),
    .B(b),
    .Y(n3)
  );
  sg13g2_inv_1 _2_ (
    .A(n3),
    .Y(y)
  );
  sg13g2_buf_1 _3_ (
    .A(q),
    .X(n1)
  );
  sg13g2_dfrbpq_1 \u_reg[0]$_DFF_P_  (
    .CLK(a),
    .D(n3),
    .RESET_B(1'b1),
    .Q(q)
  );
  RM_IHPSG13_2P_256x32_c2_bm_bist \u_ram.u_macro  (
    .A_BIST_EN(1'b0)
  );
endmodule
