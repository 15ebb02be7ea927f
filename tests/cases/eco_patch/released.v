module sitges_trp(clk, rst_n, a, b, q, p);
  input clk;
  input rst_n;
  input a;
  input b;
  output q;
  output p;
  wire bit0;
  wire spare_high;
  wire d;
  sg13g2_tielo \u_regs.u_metal_rev.g_bit[0].u_low  (.L_LO(bit0));
  sg13g2_tiehi \u_regs.u_metal_rev.g_bit[0].u_high  (.L_HI(spare_high));
  sg13g2_nand2_1 g1 (.Y(d), .A(a), .B(b));
  sg13g2_dfrbpq_1 \r$_DFF_  (.Q(q), .D(d), .CLK(clk), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \rev$_DFF_  (.Q(p), .D(bit0), .CLK(clk), .RESET_B(rst_n));
endmodule
