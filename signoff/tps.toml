include = "signoff/tps.limits.toml"
design = "$source/design.json"
patience = 4

# the database to judge; an earlier stage for trials of a single check
# A variant built apart from the release gives its own source, build and
# final stage.
[vars]
source = "."
build = "build/tps"
final = "10_eco"
stage = "$final"

[files]
synth = "$build/1_synth.v"
odb = "$build/$stage.odb"
gds = "$build/$final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/tap.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after floorplan and global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock-gate subtree to the next"

[[allow]]
what = "unread_input"
names = [
    "rast_data[104]", "rast_data[105]", "rast_data[106]", "rast_data[107]", "rast_data[108]", "rast_data[109]",
    "rast_data[110]", "rast_data[111]", "rast_data[112]", "rast_data[113]", "rast_data[114]", "rast_data[115]",
    "rast_data[116]", "rast_data[117]", "rast_data[118]", "rast_data[119]", "rast_data[120]", "rast_data[121]",
    "rast_data[122]", "rast_data[123]", "rast_data[124]", "rast_data[125]", "tret_data[262]", "tret_data[263]",
    "tret_data[264]", "tret_data[265]", "tret_data[266]", "tret_data[267]", "tret_data[268]", "tret_data[269]",
    "tret_data[270]", "tret_data[271]",
]
reason = "reserved bits of the ingress beat and the texture return, ignored on input as the interface chapter states"

# port budgets that the specification gives beyond the locked ones
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "rast_ready"
modes = ["func", "capture", "mbist", "tap"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "treq_ready"
modes = ["func", "capture", "mbist", "tap"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = "tret_credit"
modes = ["func", "capture", "mbist", "tap"]
output_ns = [0.0, 0.580]

[[timing.port]]
name = "tms"
input_ns = [0.0, 2.0]

[[timing.port]]
name = "tdi"
input_ns = [0.0, 2.0]

[[timing.port]]
name = "tdo"
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "capture", "mbist", "tap"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# bump sites
# Each rail has bumps on a 50 um grid, VSS 25 um from VDD in x and y, and the
# combined pattern is centred on the block, as the specification's power grid
# section derives. The power grid stage puts an M8 and an M9 strap of the
# rail over every site. Each rail is fed on its M9 strap at three points over
# the 12 um under a bump.
[power]
sources.VDD = [
    ["M9", 44.42, 2.78], ["M9", 44.42, 8.78], ["M9", 44.42, 14.78], ["M9", 94.42, 2.78], ["M9", 94.42, 8.78], ["M9", 94.42, 14.78], ["M9", 144.42, 2.78], ["M9", 144.42, 8.78], ["M9", 144.42, 14.78], ["M9", 194.42, 2.78], ["M9", 194.42, 8.78], ["M9", 194.42, 14.78],
    ["M9", 44.42, 52.78], ["M9", 44.42, 58.78], ["M9", 44.42, 64.78], ["M9", 94.42, 52.78], ["M9", 94.42, 58.78], ["M9", 94.42, 64.78], ["M9", 144.42, 52.78], ["M9", 144.42, 58.78], ["M9", 144.42, 64.78], ["M9", 194.42, 52.78], ["M9", 194.42, 58.78], ["M9", 194.42, 64.78],
    ["M9", 44.42, 102.78], ["M9", 44.42, 108.78], ["M9", 44.42, 114.78], ["M9", 94.42, 102.78], ["M9", 94.42, 108.78], ["M9", 94.42, 114.78], ["M9", 144.42, 102.78], ["M9", 144.42, 108.78], ["M9", 144.42, 114.78], ["M9", 194.42, 102.78], ["M9", 194.42, 108.78], ["M9", 194.42, 114.78],
]
sources.VSS = [
    ["M9", 19.42, 27.78], ["M9", 19.42, 33.78], ["M9", 19.42, 39.78], ["M9", 69.42, 27.78], ["M9", 69.42, 33.78], ["M9", 69.42, 39.78], ["M9", 119.42, 27.78], ["M9", 119.42, 33.78], ["M9", 119.42, 39.78], ["M9", 169.42, 27.78], ["M9", 169.42, 33.78], ["M9", 169.42, 39.78],
    ["M9", 19.42, 77.78], ["M9", 19.42, 83.78], ["M9", 19.42, 89.78], ["M9", 69.42, 77.78], ["M9", 69.42, 83.78], ["M9", 69.42, 89.78], ["M9", 119.42, 77.78], ["M9", 119.42, 83.78], ["M9", 119.42, 89.78], ["M9", 169.42, 77.78], ["M9", 169.42, 83.78], ["M9", 169.42, 89.78],
    ["M9", 19.42, 127.78], ["M9", 19.42, 133.78], ["M9", 19.42, 139.78], ["M9", 69.42, 127.78], ["M9", 69.42, 133.78], ["M9", 69.42, 139.78], ["M9", 119.42, 127.78], ["M9", 119.42, 133.78], ["M9", 119.42, 139.78], ["M9", 169.42, 127.78], ["M9", 169.42, 133.78], ["M9", 169.42, 139.78],
]

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.bist_done", "u_mbist.bist_aborted", "u_mbist.bist_busy", "u_mbist.error_flag"]
reason = "memory test status into tck on the TAP's two-flop status synchronizer; aborted, busy and error are read only once done has crossed"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.test_reg[0]"]
reason = "the start bit of TEST_MODE crosses alone into clk on a two-flop synchronizer, as the specification's crossings require"

[[crossing]]
scheme = "qualified"
from = ["u_tap.test_reg[1]", "u_tap.test_reg[2]", "u_tap.test_reg[3]", "u_tap.test_reg[4]", "u_tap.test_reg[5]", "u_tap.test_reg[6]", "u_tap.test_reg[7]", "u_tap.test_reg[8]", "u_tap.test_reg[9]", "u_tap.test_reg[10]", "u_tap.test_reg[11]"]
reason = "the macro mask is written in an earlier update than start, held while a test waits or runs, and sampled by clk only at the synchronized rising edge of start"

[[crossing]]
scheme = "qualified"
from = ["u_bank_array.u_bank*.bist_fail", "u_bank_array.u_bank*.bist_fail_addr", "u_coef_store.u_coef_*.bist_fail", "u_coef_store.u_coef_*.bist_fail_addr"]
reason = "per-macro results are held after the test and captured into the RESULT register only once done has crossed into tck"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist", "tap"]
reason = "rst_n asserts asynchronously and is released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture"]
reason = "in test mode the reset synchronizer is bypassed so that rst_n resets the scan flops directly; the tester changes rst_n only with clk stopped"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 test reset, clearing the TAP controller and its registers asynchronously; it is released with tck stopped or tms held high"
