# IDCODE version 2 (32'h2A5C5001)
# On Capture-DR with IDCODE loaded, dr_shift[28] must capture 0 and
# dr_shift[29] must capture 1. Both keep their synthesized next-state logic,
# which is gated by capture_idcode.

# capture_idcode = Capture-DR and instruction 4'b0001, from the flops' QN
spare capture_first nor2
spare instruction_upper nand2
spare capture_rest nand2
spare capture_idcode nor2
connect capture_first/A u_tap.state[12]$_DFF_PN0_/QN
connect capture_first/B u_tap.instruction[0]$_DFFE_PN1P_/QN
connect instruction_upper/A u_tap.instruction[1]$_DFFE_PN0P_/QN
connect instruction_upper/B u_tap.instruction[2]$_DFFE_PN0P_/QN
connect capture_rest/A capture_first/Y
connect capture_rest/B u_tap.instruction[3]$_DFFE_PN0P_/QN
connect capture_idcode/A instruction_upper/Y
connect capture_idcode/B capture_rest/Y

# bit 28 cleared
spare version_bit28 oa21
connect version_bit28/A1 instruction_upper/Y
connect version_bit28/A2 capture_rest/Y
connect version_bit28/B u_tap.dr_shift[28]$_DFFE_PN0P_/D
disconnect u_tap.dr_shift[28]$_DFFE_PN0P_/D
connect u_tap.dr_shift[28]$_DFFE_PN0P_/D version_bit28/Y

# bit 29 set
spare version_bit29 ao21
connect version_bit29/A1 capture_idcode/Y
connect version_bit29/A2 capture_idcode/Y
connect version_bit29/B u_tap.dr_shift[29]$_DFFE_PN0P_/D
disconnect u_tap.dr_shift[29]$_DFFE_PN0P_/D
connect u_tap.dr_shift[29]$_DFFE_PN0P_/D version_bit29/Y

# Hold repair of the five inputs with the least hold margin at FF.
# The trial's sign-off with the version change alone (R18 IDCODE trial, first
# attempt) timed these inputs at 0.0 to 2.1 ps of hold slack at FF in shift
# mode, less than the 3.4 ps by which the port budgets' reference register
# stepped after the rerouting. They are the five that the sign-off's hold
# report lists for clk; its per-endpoint table had 15 more inputs from the
# texture unit under 3.4 ps, which are not repaired here.
# A spare buffer in front of each capturing register adds its own delay and
# its wire's to the input path; the inputs' setup budget is far from used.
spare hold_tret_85 buf4
connect hold_tret_85/A u_writeback.return_data[85]$_DFF_P_/D
disconnect u_writeback.return_data[85]$_DFF_P_/D
connect u_writeback.return_data[85]$_DFF_P_/D hold_tret_85/Y

spare hold_tret_70 buf2
connect hold_tret_70/A u_writeback.return_data[70]$_DFF_P_/D
disconnect u_writeback.return_data[70]$_DFF_P_/D
connect u_writeback.return_data[70]$_DFF_P_/D hold_tret_70/Y

spare hold_tret_124 buf2
connect hold_tret_124/A u_writeback.return_data[124]$_DFF_P_/D
disconnect u_writeback.return_data[124]$_DFF_P_/D
connect u_writeback.return_data[124]$_DFF_P_/D hold_tret_124/Y

spare hold_tret_33 buf4
connect hold_tret_33/A u_writeback.return_data[33]$_DFF_P_/D
disconnect u_writeback.return_data[33]$_DFF_P_/D
connect u_writeback.return_data[33]$_DFF_P_/D hold_tret_33/Y

spare hold_tret_79 buf2
connect hold_tret_79/A u_writeback.return_data[79]$_DFF_P_/D
disconnect u_writeback.return_data[79]$_DFF_P_/D
connect u_writeback.return_data[79]$_DFF_P_/D hold_tret_79/Y
