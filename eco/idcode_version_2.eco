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
