# Revision 1 of sitges_trp, minimum width for ejection, on the spare cells
#
# One gate a line: NAME KIND PIN=NET ..., then '|' and the RTL register
# whose logic it builds. Output pins name new nets (eco_*). Input pins name a
# new net or a net of the released netlist. 'move INST PIN NET' puts a pin of
# the released netlist on a new net. A last word @gNNN,... keeps the gate to
# those spare groups when spares are proposed (scripts/spare_map.py).
# Clock, reset and tie pins take nets that have room under the fanout limit
# of 8, near the spare.

# Word 0x01B. Address bits 9 to 4, 1 and 0 are decoded beside the bridge,
# bit 2, bits 1 and 3 and the request beside the register file. The
# request (serve) comes last, so it takes the last gate before the buffers.
dec_high     nor2  A=_03517_ B=_03518_ Y=eco_dec_high @g121,g113 | u_regs.cfg_min_width
dec_pair     inv   A=_03773_ Y=eco_dec_pair @g121,g113 | u_regs.cfg_min_width
dec_bridge   nand2 A=eco_dec_high B=eco_dec_pair Y=eco_dec_bridge_n @g121,g113 | u_regs.cfg_min_width
dec_repeat   buf   A=eco_dec_bridge_n X=eco_dec_far_n @g102 | u_regs.cfg_min_width
dec_low      nor2  A=u_bridge.req_addr[2] B=_03788_ Y=eco_dec_low @g086 | u_regs.cfg_min_width
write_strobe nor2  A=net8436 B=eco_dec_far_n Y=eco_write_strobe @g074 | u_regs.cfg_min_width
write_join   nand2 A=eco_dec_low B=eco_write_strobe Y=eco_write_join_n @g086 | u_regs.cfg_min_width
write_enable nor2  A=eco_write_join_n B=_03532_ Y=eco_write_enable @g073 | u_regs.cfg_min_width
write_low    buf   A=eco_write_enable X=eco_write_enable_low @g073 | u_regs.cfg_min_width
write_high   buf   A=eco_write_enable X=eco_write_enable_high @g074 | u_regs.cfg_min_width
read_join    nand2 A=eco_dec_low B=_03530_ Y=eco_read_join_n @g092 | u_regs.ack_rdata
read_select  nor2  A=eco_read_join_n B=eco_dec_far_n Y=eco_read_select @g092 | u_regs.ack_rdata
read_repeat  buf   A=eco_read_select X=eco_read_select_far @g092 | u_regs.ack_rdata
read_select_n inv  A=eco_read_select_far Y=eco_read_select_n @g121,g113,g114,g112,g122,g125 | u_regs.ack_rdata
field_reset  buf   A=core_reset_1_71 X=eco_field_reset | u_regs.cfg_min_width

# Field flops with their hold path
field0       flop  D=eco_field_d_0 CLK=clknet_leaf_39_clk RESET_B=eco_field_reset Q=eco_min_width_0 Q_N=eco_min_width_n_0 @g101 | u_regs.cfg_min_width[0]
field0_write nand2 A=eco_write_enable_low B=u_bridge.req_wdata[0] Y=eco_field_write_n_0 @g101 | u_regs.cfg_min_width[0]
field0_hold  o21ai A1=eco_write_enable_low A2=eco_min_width_n_0 B1=eco_field_write_n_0 Y=eco_field_next_0 @g101 | u_regs.cfg_min_width[0]
field1       flop  D=eco_field_d_1 CLK=clknet_leaf_40_clk RESET_B=eco_field_reset Q=eco_min_width_1 Q_N=eco_min_width_n_1 @g102 | u_regs.cfg_min_width[1]
field1_write nand2 A=eco_write_enable_low B=u_bridge.req_wdata[1] Y=eco_field_write_n_1 @g102 | u_regs.cfg_min_width[1]
field1_hold  o21ai A1=eco_write_enable_low A2=eco_min_width_n_1 B1=eco_field_write_n_1 Y=eco_field_next_1 @g102 | u_regs.cfg_min_width[1]
field2       flop  D=eco_field_d_2 CLK=clknet_leaf_114_clk RESET_B=eco_field_reset Q=eco_min_width_2 Q_N=eco_min_width_n_2 @g074 | u_regs.cfg_min_width[2]
field2_write nand2 A=eco_write_enable_low B=u_bridge.req_wdata[2] Y=eco_field_write_n_2 @g074 | u_regs.cfg_min_width[2]
field2_hold  o21ai A1=eco_write_enable_low A2=eco_min_width_n_2 B1=eco_field_write_n_2 Y=eco_field_next_2 @g074 | u_regs.cfg_min_width[2]
field3       flop  D=eco_field_d_3 CLK=clknet_leaf_115_clk RESET_B=eco_field_reset Q=eco_min_width_3 Q_N=eco_min_width_n_3 @g075 | u_regs.cfg_min_width[3]
field3_write nand2 A=eco_write_enable_low B=u_bridge.req_wdata[3] Y=eco_field_write_n_3 @g075 | u_regs.cfg_min_width[3]
field3_hold  o21ai A1=eco_write_enable_low A2=eco_min_width_n_3 B1=eco_field_write_n_3 Y=eco_field_next_3 @g075 | u_regs.cfg_min_width[3]
field4       flop  D=eco_field_d_4 CLK=clknet_leaf_37_clk RESET_B=eco_field_reset Q=eco_min_width_4 Q_N=eco_min_width_n_4 @g092 | u_regs.cfg_min_width[4]
field4_write nand2 A=eco_write_enable_high B=u_bridge.req_wdata[4] Y=eco_field_write_n_4 @g092 | u_regs.cfg_min_width[4]
field4_hold  o21ai A1=eco_write_enable_high A2=eco_min_width_n_4 B1=eco_field_write_n_4 Y=eco_field_next_4 @g092 | u_regs.cfg_min_width[4]
field5       flop  D=eco_field_d_5 CLK=clknet_leaf_37_clk RESET_B=eco_field_reset Q=eco_min_width_5 Q_N=eco_min_width_n_5 @g073 | u_regs.cfg_min_width[5]
field5_write nand2 A=eco_write_enable_high B=u_bridge.req_wdata[5] Y=eco_field_write_n_5 @g073 | u_regs.cfg_min_width[5]
field5_hold  o21ai A1=eco_write_enable_high A2=eco_min_width_n_5 B1=eco_field_write_n_5 Y=eco_field_next_5 @g073 | u_regs.cfg_min_width[5]
field6       flop  D=eco_field_d_6 CLK=clknet_leaf_35_clk RESET_B=eco_field_reset Q=eco_min_width_6 Q_N=eco_min_width_n_6 @g085 | u_regs.cfg_min_width[6]
field6_write nand2 A=eco_write_enable_high B=u_bridge.req_wdata[6] Y=eco_field_write_n_6 @g085 | u_regs.cfg_min_width[6]
field6_hold  o21ai A1=eco_write_enable_high A2=eco_min_width_n_6 B1=eco_field_write_n_6 Y=eco_field_next_6 @g085 | u_regs.cfg_min_width[6]
field7       flop  D=eco_field_d_7 CLK=clknet_leaf_35_clk RESET_B=eco_field_reset Q=eco_min_width_7 Q_N=eco_min_width_n_7 @g072 | u_regs.cfg_min_width[7]
field7_write nand2 A=eco_write_enable_high B=u_bridge.req_wdata[7] Y=eco_field_write_n_7 @g072 | u_regs.cfg_min_width[7]
field7_hold  o21ai A1=eco_write_enable_high A2=eco_min_width_n_7 B1=eco_field_write_n_7 Y=eco_field_next_7 @g072 | u_regs.cfg_min_width[7]

# Read data, ORed into each acknowledge register's input, which is zero at
# this word in revision 0. Bits 0 to 3 with an AOI21, bits 4 to 7 with an
# OAI21 on the inverted input and select.
read0        a21oi A1=eco_read_select_far A2=eco_min_width_0 B1=_03981_ Y=eco_read_n_0 @g121,g113,g114,g112,g122,g125 | u_regs.ack_rdata[0]
read0_out    inv   A=eco_read_n_0 Y=eco_read_0 @g121,g113,g114,g112,g122,g125 | u_regs.ack_rdata[0]
move u_regs.ack_rdata[0]$_DFFE_PP_ D eco_read_0
read1        a21oi A1=eco_read_select_far A2=eco_min_width_1 B1=_04025_ Y=eco_read_n_1 @g121,g113,g114,g112,g122,g125 | u_regs.ack_rdata[1]
read1_out    inv   A=eco_read_n_1 Y=eco_read_1 @g121,g113,g114,g112,g122,g125 | u_regs.ack_rdata[1]
move u_regs.ack_rdata[1]$_DFFE_PP_ D eco_read_1
read2        a21oi A1=eco_read_select_far A2=eco_min_width_2 B1=_04053_ Y=eco_read_n_2 @g121,g113,g114,g112,g122,g125 | u_regs.ack_rdata[2]
read2_out    inv   A=eco_read_n_2 Y=eco_read_2 @g121,g113,g114,g112,g122,g125 | u_regs.ack_rdata[2]
move u_regs.ack_rdata[2]$_DFFE_PP_ D eco_read_2
read3        a21oi A1=eco_read_select_far A2=eco_min_width_3 B1=_04087_ Y=eco_read_n_3 @g121,g113,g114,g112,g122,g125 | u_regs.ack_rdata[3]
read3_out    inv   A=eco_read_n_3 Y=eco_read_3 @g121,g113,g114,g112,g122,g125 | u_regs.ack_rdata[3]
move u_regs.ack_rdata[3]$_DFFE_PP_ D eco_read_3
read4_in     inv   A=_04129_ Y=eco_read_old_n_4 @g121,g113,g114,g112,g122,g125 | u_regs.ack_rdata[4]
read4        o21ai A1=eco_read_select_n A2=eco_min_width_n_4 B1=eco_read_old_n_4 Y=eco_read_4 @g121,g113,g114,g112,g122,g125 | u_regs.ack_rdata[4]
move u_regs.ack_rdata[4]$_DFFE_PP_ D eco_read_4
read5_in     inv   A=_04138_ Y=eco_read_old_n_5 @g121,g113,g114,g112,g122,g125 | u_regs.ack_rdata[5]
read5        o21ai A1=eco_read_select_n A2=eco_min_width_n_5 B1=eco_read_old_n_5 Y=eco_read_5 @g121,g113,g114,g112,g122,g125 | u_regs.ack_rdata[5]
move u_regs.ack_rdata[5]$_DFFE_PP_ D eco_read_5
read6_in     inv   A=_04166_ Y=eco_read_old_n_6 @g121,g113,g114,g112,g122,g125 | u_regs.ack_rdata[6]
read6        o21ai A1=eco_read_select_n A2=eco_min_width_n_6 B1=eco_read_old_n_6 Y=eco_read_6 @g121,g113,g114,g112,g122,g125 | u_regs.ack_rdata[6]
move u_regs.ack_rdata[6]$_DFFE_PP_ D eco_read_6
read7_in     inv   A=_04188_ Y=eco_read_old_n_7 @g121,g113,g114,g112,g122,g125 | u_regs.ack_rdata[7]
read7        o21ai A1=eco_read_select_n A2=eco_min_width_n_7 B1=eco_read_old_n_7 Y=eco_read_7 @g121,g113,g114,g112,g122,g125 | u_regs.ack_rdata[7]
move u_regs.ack_rdata[7]$_DFFE_PP_ D eco_read_7

# Width compare at stage 9, LSB first: carry i+1 is wb[4+i:4] >= min_width[i:0]
compare0_diff  xor2 A=u_fit.s9_wb[4] B=eco_min_width_0 X=eco_cmp_diff_0 | u_fit.s10_wide
compare0_carry mux2 A0=net1993 A1=u_fit.s9_wb[4] S=eco_cmp_diff_0 X=eco_cmp_carry_1 | u_fit.s10_wide
compare1_diff  xor2 A=u_fit.s9_wb[5] B=eco_min_width_1 X=eco_cmp_diff_1 | u_fit.s10_wide
compare1_carry mux2 A0=eco_cmp_carry_1 A1=u_fit.s9_wb[5] S=eco_cmp_diff_1 X=eco_cmp_carry_2 | u_fit.s10_wide
compare2_diff  xor2 A=u_fit.s9_wb[6] B=eco_min_width_2 X=eco_cmp_diff_2 | u_fit.s10_wide
compare2_carry mux2 A0=eco_cmp_carry_2 A1=u_fit.s9_wb[6] S=eco_cmp_diff_2 X=eco_cmp_carry_3 | u_fit.s10_wide
compare3_diff  xor2 A=u_fit.s9_wb[7] B=eco_min_width_3 X=eco_cmp_diff_3 | u_fit.s10_wide
compare3_carry mux2 A0=eco_cmp_carry_3 A1=u_fit.s9_wb[7] S=eco_cmp_diff_3 X=eco_cmp_carry_4 | u_fit.s10_wide
compare4_diff  xor2 A=u_fit.s9_wb[8] B=eco_min_width_4 X=eco_cmp_diff_4 | u_fit.s10_wide
compare4_carry mux2 A0=eco_cmp_carry_4 A1=u_fit.s9_wb[8] S=eco_cmp_diff_4 X=eco_cmp_carry_5 | u_fit.s10_wide
compare5_diff  xor2 A=u_fit.s9_wb[9] B=eco_min_width_5 X=eco_cmp_diff_5 | u_fit.s10_wide
compare5_carry mux2 A0=eco_cmp_carry_5 A1=u_fit.s9_wb[9] S=eco_cmp_diff_5 X=eco_cmp_carry_6 | u_fit.s10_wide
compare6_diff  xor2 A=u_fit.s9_wb[10] B=eco_min_width_6 X=eco_cmp_diff_6 | u_fit.s10_wide
compare6_carry mux2 A0=eco_cmp_carry_6 A1=u_fit.s9_wb[10] S=eco_cmp_diff_6 X=eco_cmp_carry_7 | u_fit.s10_wide
compare7_diff  xor2 A=u_fit.s9_wb[11] B=eco_min_width_7 X=eco_cmp_diff_7 | u_fit.s10_wide
compare7_carry mux2 A0=eco_cmp_carry_7 A1=u_fit.s9_wb[11] S=eco_cmp_diff_7 X=eco_cmp_carry_8 | u_fit.s10_wide
wide_high_a  nor2  A=u_fit.s9_wb[15] B=u_fit.s9_wb[14] Y=eco_wide_high_a | u_fit.s10_wide
wide_high_b  nor2  A=u_fit.s9_wb[13] B=u_fit.s9_wb[12] Y=eco_wide_high_b | u_fit.s10_wide
wide_high    nand2 A=eco_wide_high_a B=eco_wide_high_b Y=eco_wide_high | u_fit.s10_wide
wide_n       nor2  A=eco_wide_high B=eco_cmp_carry_8 Y=eco_wide_n | u_fit.s10_wide
wide         inv   A=eco_wide_n Y=eco_wide | u_fit.s10_wide

# Width result at stages 10 and 11, on the fit's gated clock without reset
stage10      flop  D=eco_wide_d CLK=clknet_leaf_196__00505_ RESET_B=net2350 Q=eco_s10_wide | u_fit.s10_wide
stage11      flop  D=eco_s11_d CLK=clknet_leaf_199__00505_ RESET_B=net2350 Q=eco_s11_wide Q_N=eco_s11_wide_n | u_fit.s11_wide

# The width bit gates the class's eject bit ahead of the mask-empty term: each
# half of the eject mask multiplexer is selected by class bit 3 and the width
eject_low    nor2  A=_35236_ B=eco_s11_wide_n Y=eco_eject_low | u_fit.bk_eject
eject_high   nor2  A=net9011 B=eco_s11_wide_n Y=eco_eject_high | u_fit.bk_eject
move _73170_ B1 eco_eject_low
move _73176_ B1 eco_eject_high

# Scan. Each new flop joins a chain through a spare MUX2 on scan enable,
# between two flops of that chain beside it. The field flops follow a flop
# of the configuration bank's gated clock and end before a flop on the free
# clock, as their own clock is.
scan_field   buf   A=scan_enable_4_1 X=eco_scan_enable_field | u_regs.cfg_min_width
field4_scan  mux2  A0=eco_field_next_4 A1=u_regs.cfg_bar_lead[13] S=eco_scan_enable_field X=eco_field_d_4 @g092 | u_regs.cfg_min_width[4]
field5_scan  mux2  A0=eco_field_next_5 A1=eco_min_width_4 S=eco_scan_enable_field X=eco_field_d_5 @g073 | u_regs.cfg_min_width[5]
field7_scan  mux2  A0=eco_field_next_7 A1=eco_min_width_5 S=eco_scan_enable_field X=eco_field_d_7 @g072 | u_regs.cfg_min_width[7]
field6_scan  mux2  A0=eco_field_next_6 A1=eco_min_width_7 S=eco_scan_enable_field X=eco_field_d_6 @g085 | u_regs.cfg_min_width[6]
field0_scan  mux2  A0=eco_field_next_0 A1=eco_min_width_6 S=eco_scan_enable_field X=eco_field_d_0 @g101 | u_regs.cfg_min_width[0]
field1_scan  mux2  A0=eco_field_next_1 A1=eco_min_width_0 S=eco_scan_enable_field X=eco_field_d_1 @g102 | u_regs.cfg_min_width[1]
field2_scan  mux2  A0=eco_field_next_2 A1=eco_min_width_1 S=eco_scan_enable_field X=eco_field_d_2 @g074 | u_regs.cfg_min_width[2]
field3_scan  mux2  A0=eco_field_next_3 A1=eco_min_width_2 S=eco_scan_enable_field X=eco_field_d_3 @g075 | u_regs.cfg_min_width[3]
move u_regs.track_owned$_DFFE_PP0P_ SCD eco_min_width_3
stage10_scan mux2  A0=eco_wide A1=u_fit.s8_length[0] S=scan_enable_3_13 X=eco_wide_d | u_fit.s10_wide
move u_fit.s2_length[8]$_DFF_P_ SCD eco_s10_wide
stage11_scan mux2  A0=eco_s10_wide A1=u_fit.s2_length[8] S=scan_enable_2_109 X=eco_s11_d | u_fit.s11_wide
move u_fit.s8_length[1]$_DFF_P_ SCD eco_s11_wide
