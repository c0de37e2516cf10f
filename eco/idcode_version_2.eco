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

# Hold repair of the texture return inputs
# With the version change alone, the rerouting moved the port budgets'
# reference register 3.4 ps earlier in shift mode (R18 IDCODE trial, first
# attempt), and every input from the texture unit moved with it. Each input
# whose hold slack at FF on the release is under 5.4 ps in some mode gets a
# spare buffer before its capturing register, so that a step of that size
# leaves it at least 2 ps. The buffer adds its own delay and its wire's; the
# inputs' setup slack at SS is above 280 ps on the release.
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

spare hold_tret_61 buf4
connect hold_tret_61/A u_writeback.return_data[61]$_DFF_P_/D
disconnect u_writeback.return_data[61]$_DFF_P_/D
connect u_writeback.return_data[61]$_DFF_P_/D hold_tret_61/Y

spare hold_tret_105 buf4
connect hold_tret_105/A u_writeback.return_data[105]$_DFF_P_/D
disconnect u_writeback.return_data[105]$_DFF_P_/D
connect u_writeback.return_data[105]$_DFF_P_/D hold_tret_105/Y

spare hold_tret_25 buf2
connect hold_tret_25/A u_writeback.return_data[25]$_DFF_P_/D
disconnect u_writeback.return_data[25]$_DFF_P_/D
connect u_writeback.return_data[25]$_DFF_P_/D hold_tret_25/Y

spare hold_tret_12 buf4
connect hold_tret_12/A u_writeback.return_data[12]$_DFF_P_/D
disconnect u_writeback.return_data[12]$_DFF_P_/D
connect u_writeback.return_data[12]$_DFF_P_/D hold_tret_12/Y

spare hold_tret_10 buf4
connect hold_tret_10/A u_writeback.return_data[10]$_DFF_P_/D
disconnect u_writeback.return_data[10]$_DFF_P_/D
connect u_writeback.return_data[10]$_DFF_P_/D hold_tret_10/Y

spare hold_tret_29 buf2
connect hold_tret_29/A u_writeback.return_data[29]$_DFF_P_/D
disconnect u_writeback.return_data[29]$_DFF_P_/D
connect u_writeback.return_data[29]$_DFF_P_/D hold_tret_29/Y

spare hold_tret_34 buf2
connect hold_tret_34/A u_writeback.return_data[34]$_DFF_P_/D
disconnect u_writeback.return_data[34]$_DFF_P_/D
connect u_writeback.return_data[34]$_DFF_P_/D hold_tret_34/Y

spare hold_tret_127 buf4
connect hold_tret_127/A u_writeback.return_data[127]$_DFF_P_/D
disconnect u_writeback.return_data[127]$_DFF_P_/D
connect u_writeback.return_data[127]$_DFF_P_/D hold_tret_127/Y

spare hold_tret_35 buf2
connect hold_tret_35/A u_writeback.return_data[35]$_DFF_P_/D
disconnect u_writeback.return_data[35]$_DFF_P_/D
connect u_writeback.return_data[35]$_DFF_P_/D hold_tret_35/Y

spare hold_tret_42 buf4
connect hold_tret_42/A u_writeback.return_data[42]$_DFF_P_/D
disconnect u_writeback.return_data[42]$_DFF_P_/D
connect u_writeback.return_data[42]$_DFF_P_/D hold_tret_42/Y

spare hold_tret_69 buf2
connect hold_tret_69/A u_writeback.return_data[69]$_DFF_P_/D
disconnect u_writeback.return_data[69]$_DFF_P_/D
connect u_writeback.return_data[69]$_DFF_P_/D hold_tret_69/Y

spare hold_tret_32 buf4
connect hold_tret_32/A u_writeback.return_data[32]$_DFF_P_/D
disconnect u_writeback.return_data[32]$_DFF_P_/D
connect u_writeback.return_data[32]$_DFF_P_/D hold_tret_32/Y

spare hold_tret_45 buf2
connect hold_tret_45/A u_writeback.return_data[45]$_DFF_P_/D
disconnect u_writeback.return_data[45]$_DFF_P_/D
connect u_writeback.return_data[45]$_DFF_P_/D hold_tret_45/Y

spare hold_tret_74 buf2
connect hold_tret_74/A u_writeback.return_data[74]$_DFF_P_/D
disconnect u_writeback.return_data[74]$_DFF_P_/D
connect u_writeback.return_data[74]$_DFF_P_/D hold_tret_74/Y

spare hold_tret_66 buf4
connect hold_tret_66/A u_writeback.return_data[66]$_DFF_P_/D
disconnect u_writeback.return_data[66]$_DFF_P_/D
connect u_writeback.return_data[66]$_DFF_P_/D hold_tret_66/Y

spare hold_tret_59 buf2
connect hold_tret_59/A u_writeback.return_data[59]$_DFF_P_/D
disconnect u_writeback.return_data[59]$_DFF_P_/D
connect u_writeback.return_data[59]$_DFF_P_/D hold_tret_59/Y

spare hold_tret_16 buf4
connect hold_tret_16/A u_writeback.return_data[16]$_DFF_P_/D
disconnect u_writeback.return_data[16]$_DFF_P_/D
connect u_writeback.return_data[16]$_DFF_P_/D hold_tret_16/Y

spare hold_tret_89 buf4
connect hold_tret_89/A u_writeback.return_data[89]$_DFF_P_/D
disconnect u_writeback.return_data[89]$_DFF_P_/D
connect u_writeback.return_data[89]$_DFF_P_/D hold_tret_89/Y

spare hold_tret_64 buf4
connect hold_tret_64/A u_writeback.return_data[64]$_DFF_P_/D
disconnect u_writeback.return_data[64]$_DFF_P_/D
connect u_writeback.return_data[64]$_DFF_P_/D hold_tret_64/Y

spare hold_tret_55 buf2
connect hold_tret_55/A u_writeback.return_data[55]$_DFF_P_/D
disconnect u_writeback.return_data[55]$_DFF_P_/D
connect u_writeback.return_data[55]$_DFF_P_/D hold_tret_55/Y
