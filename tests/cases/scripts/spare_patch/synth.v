// Hand-written case for scripts/test_spare_patch.sh
module case_top (a, b);
  input a;
  input b;
  sg13g2_dfrbp_1 \held$_DFF_PN0_  (.RESET_B(a), .D(y), .Q(held), .CLK(clk));
endmodule
