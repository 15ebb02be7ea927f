// Eight chains of one scan flop each; chain 0 takes a used spare flop
// through a used spare multiplexer, and a second used spare flop is in no chain.
module sitges_trp (clk, axi_clk, rst_n, axi_rst_n, scan_en, scan_mode, din, dout, scan_in, scan_out);
  input clk;
  input axi_clk;
  input rst_n;
  input axi_rst_n;
  input scan_en;
  input scan_mode;
  input din;
  output dout;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire q0;
  wire eco_d;
  wire ram_off;
  wire tie_spare_g000_out;

  sg13g2_sdfrbpq_1 f0 (.CLK(clk), .D(din), .SCD(scan_in[0]), .SCE(scan_en), .RESET_B(rst_n), .Q(q0));
  sg13g2_sdfrbpq_1 f1 (.CLK(clk), .D(din), .SCD(scan_in[1]), .SCE(scan_en), .RESET_B(rst_n), .Q(scan_out[1]));
  sg13g2_sdfrbpq_1 f2 (.CLK(clk), .D(din), .SCD(scan_in[2]), .SCE(scan_en), .RESET_B(rst_n), .Q(scan_out[2]));
  sg13g2_sdfrbpq_1 f3 (.CLK(clk), .D(din), .SCD(scan_in[3]), .SCE(scan_en), .RESET_B(rst_n), .Q(scan_out[3]));
  sg13g2_sdfrbpq_1 f4 (.CLK(clk), .D(din), .SCD(scan_in[4]), .SCE(scan_en), .RESET_B(rst_n), .Q(scan_out[4]));
  sg13g2_sdfrbpq_1 f5 (.CLK(clk), .D(din), .SCD(scan_in[5]), .SCE(scan_en), .RESET_B(rst_n), .Q(scan_out[5]));
  sg13g2_sdfrbpq_1 f6 (.CLK(clk), .D(din), .SCD(scan_in[6]), .SCE(scan_en), .RESET_B(rst_n), .Q(scan_out[6]));
  sg13g2_sdfrbpq_1 f7 (.CLK(axi_clk), .D(din), .SCD(scan_in[7]), .SCE(scan_en), .RESET_B(axi_rst_n),
    .Q(scan_out[7]));

  sg13g2_mux2_1 spare_g000_mux2_0 (.A0(din), .A1(q0), .S(scan_en), .X(eco_d));
  sg13g2_dfrbp_1 spare_g000_flop_0 (.CLK(clk), .D(eco_d), .RESET_B(rst_n), .Q(scan_out[0]));
  sg13g2_dfrbp_1 spare_g001_flop_0 (.CLK(clk), .D(din), .RESET_B(rst_n), .Q(dout));

  sg13g2_tielo tie_spare_g000 (.L_LO(tie_spare_g000_out));
  sg13g2_nand2_1 spare_g000_nand2_0 (.A(tie_spare_g000_out), .B(tie_spare_g000_out));
  sg13g2_mux2_1 spare_g001_mux2_0 (.A0(tie_spare_g000_out), .A1(tie_spare_g000_out), .S(tie_spare_g000_out));

  sg13g2_tielo u_ram_off (.L_LO(ram_off));
  RM_IHPSG13_2P_256x32_c2_bm_bist u_ram (.A_MEN(ram_off), .B_MEN(ram_off));
endmodule
