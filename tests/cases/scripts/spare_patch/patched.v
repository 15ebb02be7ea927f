// Hand-written case for scripts/test_spare_patch.sh
module case_top (a, b);
  input a;
  input b;
  sg13g2_dfrbp_1 spare_g000_flop_0 (.RESET_B(a),
    .D(eco_y),
    .Q(eco_held),
    .CLK(clk_leaf));
  sg13g2_dfrbp_1 spare_g001_flop_0 (.RESET_B(tie_spare_g001_out),
    .D(tie_spare_g001_out),
    .CLK(tie_spare_g001_out));
endmodule
