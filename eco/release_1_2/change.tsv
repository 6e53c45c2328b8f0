# Metal change of release 1.2: SLVERR on unlisted AXI4-Lite offsets, and metal revision 1
# Written by hand from the base layout of release 1.1. Each line moves one pin onto a net. A net written as
# =INSTANCE/PIN is the net on that pin in the base layout, any other name is a net of the change.
# A load line moves every load of the first pin's net onto the second pin's net, an unload line frees a pin, and a
# layers line gives a net of the change other routing layers than the stage's own.

# Write response, group g06 beside write_word and the channel below the north pins
# word[9:4] zero: the upper six bits, inverted at the flip-flops' QN
connect  spare_g06_and2_0   A   =u_axil_regs.write_word[9]$_DFFE_PP_/QN
connect  spare_g06_and2_0   B   =u_axil_regs.write_word[8]$_DFFE_PP_/QN
connect  spare_g06_and2_0   Y   eco_write_upper_a
connect  spare_g06_and2_1   A   =u_axil_regs.write_word[7]$_DFFE_PP_/QN
connect  spare_g06_and2_1   B   =u_axil_regs.write_word[6]$_DFFE_PP_/QN
connect  spare_g06_and2_1   Y   eco_write_upper_b
connect  spare_g06_nand2_0  A   eco_write_upper_a
connect  spare_g06_nand2_0  B   eco_write_upper_b
connect  spare_g06_nand2_0  Y   eco_write_upper_ab_n
connect  spare_g06_nand2_1  A   =u_axil_regs.write_word[5]$_DFFE_PP_/QN
connect  spare_g06_nand2_1  B   =u_axil_regs.write_word[4]$_DFFE_PP_/QN
connect  spare_g06_nand2_1  Y   eco_write_upper_c_n
connect  spare_g06_nor2_0   A   eco_write_upper_ab_n
connect  spare_g06_nor2_0   B   eco_write_upper_c_n
connect  spare_g06_nor2_0   Y   eco_write_upper_zero
# word[3:0] below 7
connect  spare_g06_or2_0    A   =u_axil_regs.write_word[1]$_DFFE_PP_/QN
connect  spare_g06_or2_0    B   =u_axil_regs.write_word[0]$_DFFE_PP_/QN
connect  spare_g06_or2_0    Y   eco_write_low_any
connect  spare_g06_mux_0    A1  =u_axil_regs.write_word[3]$_DFFE_PP_/QN
connect  spare_g06_mux_0    A2  =u_axil_regs.write_word[2]$_DFFE_PP_/QN
connect  spare_g06_mux_0    B1  =u_axil_regs.write_word[3]$_DFFE_PP_/QN
connect  spare_g06_mux_0    B2  eco_write_low_any
connect  spare_g06_mux_0    Y   eco_write_low_listed
# next state: bvalid's next state and an unlisted word
connect  spare_g06_inv_0    A   =u_axil_regs.bvalid$_DFF_P_/D
connect  spare_g06_inv_0    Y   eco_write_idle
connect  spare_g06_aoi22_0  A1  eco_write_upper_zero
connect  spare_g06_aoi22_0  A2  eco_write_low_listed
connect  spare_g06_aoi22_0  B1  eco_write_idle
connect  spare_g06_aoi22_0  B2  eco_write_idle
connect  spare_g06_aoi22_0  Y   eco_write_error_next
# write_error on bvalid's leaf of the gated control clock, after rvalid on its scan chain
connect  spare_g06_dff_0    D   eco_write_error_next
connect  spare_g06_dff_0    CLK =u_axil_regs.bvalid$_DFF_P_/CLK
connect  spare_g06_dff_0    SE  =u_axil_regs.bvalid$_DFF_P_/SE
connect  spare_g06_dff_0    SI  =u_axil_regs.rvalid$_DFF_P_/QN
connect  spare_g06_dff_0    QN  eco_write_error_n
# s_axil_bresp[1] is write_error while the port is open, a NOR of QN and the port gate's QN
connect  spare_g06_nor2_1   A   eco_write_error_n
connect  spare_g06_nor2_1   B   =u_control_reset.port_open$_DFF_PN0_/QN
connect  spare_g06_nor2_1   Y   eco_write_error
connect  spare_g06_buf_0    A   eco_write_error
connect  spare_g06_buf_0    Y   eco_bresp_high
# s_axil_bresp[1]: the port buffer leaves its tie cell
connect  load_slew12239     A   eco_bresp_high
unload   load_slew12239_18498  L

# Read response, decoded in group g03 beside read_word
connect  spare_g03_and2_0   A   =u_axil_regs.read_word[9]$_DFFE_PP_/QN
connect  spare_g03_and2_0   B   =u_axil_regs.read_word[8]$_DFFE_PP_/QN
connect  spare_g03_and2_0   Y   eco_read_upper_a
connect  spare_g03_and2_1   A   =u_axil_regs.read_word[7]$_DFFE_PP_/QN
connect  spare_g03_and2_1   B   =u_axil_regs.read_word[6]$_DFFE_PP_/QN
connect  spare_g03_and2_1   Y   eco_read_upper_b
connect  spare_g03_nand2_0  A   eco_read_upper_a
connect  spare_g03_nand2_0  B   eco_read_upper_b
connect  spare_g03_nand2_0  Y   eco_read_upper_ab_n
connect  spare_g03_nand2_1  A   =u_axil_regs.read_word[5]$_DFFE_PP_/QN
connect  spare_g03_nand2_1  B   =u_axil_regs.read_word[4]$_DFFE_PP_/QN
connect  spare_g03_nand2_1  Y   eco_read_upper_c_n
connect  spare_g03_nor2_0   A   eco_read_upper_ab_n
connect  spare_g03_nor2_0   B   eco_read_upper_c_n
connect  spare_g03_nor2_0   Y   eco_read_upper_zero
connect  spare_g03_or2_0    A   =u_axil_regs.read_word[1]$_DFFE_PP_/QN
connect  spare_g03_or2_0    B   =u_axil_regs.read_word[0]$_DFFE_PP_/QN
connect  spare_g03_or2_0    Y   eco_read_low_any
connect  spare_g03_mux_0    A1  =u_axil_regs.read_word[3]$_DFFE_PP_/QN
connect  spare_g03_mux_0    A2  =u_axil_regs.read_word[2]$_DFFE_PP_/QN
connect  spare_g03_mux_0    B1  =u_axil_regs.read_word[3]$_DFFE_PP_/QN
connect  spare_g03_mux_0    B2  eco_read_low_any
connect  spare_g03_mux_0    Y   eco_read_low_listed
# unlisted word: a NAND of the two halves, buffered along the band to group g06
connect  spare_g03_aoi22_0  A1  eco_read_upper_zero
connect  spare_g03_aoi22_0  A2  eco_read_low_listed
connect  spare_g03_aoi22_0  B1  eco_read_upper_zero
connect  spare_g03_aoi22_0  B2  eco_read_low_listed
connect  spare_g03_aoi22_0  Y   eco_read_unlisted
connect  spare_g03_buf_0    A   eco_read_unlisted
connect  spare_g03_buf_0    Y   eco_read_unlisted_band
# next state: rvalid's next state and an unlisted word
connect  spare_g06_mux_1    A1  =u_axil_regs.rvalid$_DFF_P_/D
connect  spare_g06_mux_1    A2  eco_read_unlisted_band
connect  spare_g06_mux_1    B1  =u_axil_regs.rvalid$_DFF_P_/D
connect  spare_g06_mux_1    B2  eco_read_unlisted_band
connect  spare_g06_mux_1    Y   eco_read_error_next
# read_error on the same leaf, after write_error on the chain, ahead of bvalid
connect  spare_g06_dff_1    D   eco_read_error_next
connect  spare_g06_dff_1    CLK =u_axil_regs.bvalid$_DFF_P_/CLK
connect  spare_g06_dff_1    SE  =u_axil_regs.bvalid$_DFF_P_/SE
connect  spare_g06_dff_1    SI  eco_write_error_n
connect  spare_g06_dff_1    QN  eco_read_error_n
connect  u_axil_regs.bvalid$_DFF_P_  SI  eco_read_error_n
# s_axil_rresp[1] is read_error while the port is open
connect  spare_g06_aoi22_1  A1  eco_read_error_n
connect  spare_g06_aoi22_1  A2  eco_read_error_n
connect  spare_g06_aoi22_1  B1  =u_control_reset.port_open$_DFF_PN0_/QN
connect  spare_g06_aoi22_1  B2  =u_control_reset.port_open$_DFF_PN0_/QN
connect  spare_g06_aoi22_1  Y   eco_read_error
connect  spare_g06_buf_1    A   eco_read_error
connect  spare_g06_buf_1    Y   eco_rresp_high
# s_axil_rresp[1]: the port buffer leaves its tie cell
connect  load_slew12243     A   eco_rresp_high
unload   load_slew12243_18497  L

# Metal revision 1: bit 0 moves from the pair's tie-low to its tie-high
load     u_axil_regs.u_metal_revision_0.u_low/L   u_axil_regs.u_metal_revision_0.u_high/H

# The two response nets climb about 250 um up the channel on M3, below the held M5. Their far-end slew at SS stays
# under the cells' 320 ps limit, so no net of the change takes its own layers.
