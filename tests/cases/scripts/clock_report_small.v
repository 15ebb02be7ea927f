module sitges_trp (clk, axi_clk, enable, d, q);
  input clk;
  input axi_clk;
  input enable;
  input d;
  output [4:0] q;

  wire clk_root;
  wire clk_gated;
  wire clk_leaf;
  wire axi_root;

  sg13g2_buf_4 clkbuf_root (.A(clk), .X(clk_root));
  sg13g2_dfrbpq_1 reg_a (.CLK(clk_root), .D(d), .RESET_B(enable), .Q(q[0]));
  sg13g2_dfrbpq_1 reg_b (.CLK(clk_root), .D(d), .RESET_B(enable), .Q(q[1]));
  sg13g2_slgcp_1 u_gate_cell (.GATE(enable), .SCE(1'b0), .CLK(clk_root), .GCLK(clk_gated));
  sg13g2_buf_2 clkbuf_leaf (.A(clk_gated), .X(clk_leaf));
  sg13g2_dfrbpq_1 reg_c (.CLK(clk_leaf), .D(d), .RESET_B(enable), .Q(q[2]));
  sg13g2_dfrbpq_1 reg_d (.CLK(clk_leaf), .D(d), .RESET_B(enable), .Q(q[3]));
  sg13g2_dlygate4sd3_1 clock_balance (.A(axi_clk), .X(axi_root));
  sg13g2_dfrbpq_1 reg_e (.CLK(axi_root), .D(d), .RESET_B(enable), .Q(q[4]));
endmodule
