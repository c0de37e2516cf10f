Runs
====

One line for each run of the flow that decided something. Slack figures are
at SS (0.63 V, 100 C) in mode func, in ps; hold is at FF. A dash means the
stage that gives the figure was not reached.

===  =======  ===========  =====  ======  =====  ========  ===  ========  ===========================================
run  commit   stage        WNS    TNS     hold   overflow  DRC  area um2  decided
===  =======  ===========  =====  ======  =====  ========  ===  ========  ===========================================
R01  4bdcd74  synthesis    -      -       -      -         -    14,560    ``LANES`` = 4 (54,087 cells against 43,056)
R02  4bdcd74  placement    -17.7  -128.8  -      -         -    15,485    merged BIST check register, fixed in RTL
R03  a9f48db  placement    +28.4  0.0     -      -         -    15,535    placed timing met with ideal clocks
R05  30627b7  route trial  -9.4   -16.1   -19.6  0         6    16,387    hand trunk misses 350 ps insertion
R06  04c85b5  clock tree   -1.2   -1.2    -3.5   -         -    16,168    gate copies, SLVT trunk; skew met, insertion not
R07  ec4dacd  sign-off     +6.6   0.0     +1.6   0         0    16,101    20 checks pass; IR, slew, crossings to fix
R08  ec4dacd  ECO trial    +6.7   0.0     +5.1   -         0    -         ECO stage joins the flow after routing
R09  bac0995  sign-off     -0.06  -0.06   +0.14  0         0    16,103    22 checks pass; IR 3.0/4.65%, slew open
R10  7066798  clock tree   +5.8   0.0     -16.0  -         -    -         branch drivers, one leaf level, trunk on M6/M7
R11  7066798  route trial  +3.7   0.0     -5.5   0         0    16,074    IR passes; far lockup latch sets 355.8 ps
R12  a19501a  sign-off     +6.9   0.0     +5.1   0         0    15,975    26 checks pass; DRC on the trunk's 2W rule
R13  0285dad  DRC trial    -      -       -      -         0    -         single-width trunk rule passes DRC, 333.6 ps
R14  5194264  routing      -12.4  -22.8   -9.2   0         0    -         stopped in the ECO; far latch still latest
R15  de90c42  sign-off     +7.7   0.0     -1.9   0         0    15,970    26 checks pass, DRC too; 315.3 ps; ECO hold
R16  7be5699  sign-off     +7.7   0.0     +4.8   0         0    15,971    SIGNOFF PASS, 27 checks; release 1.0
R17  a1488c0  sign-off     -23.5  -229.1  +1.9   0         0    16,066    FAIL on setup alone; ECO rounds made it worse
R18  e725f1c  sign-off     +10.2  0.0     +1.7   0         0    16,066    SIGNOFF PASS, 27 checks; release 1.1
R19  10d8a45  sign-off     +23.1  0.0     +4.7   0         0    16,042    FAIL on clocks alone: tck inverter slew 128 ps
R20  cc24d7a  sign-off     +20.7  0.0     +5.2   0         0    16,043    clocks pass (50.2 ps); own SRAM clock slew 63.2 ps
R21  b6e3d88  sign-off     +21.0  0.0     +5.3   0         0    16,043    SIGNOFF PASS, 28 checks; release 1.2
R22  b16987e  sign-off     +17.1  0.0     +5.2   0         0    16,072    PASS too; SRAM slew fixed, latest path padded
===  =======  ===========  =====  ======  =====  ========  ===  ========  ===========================================

Areas are the synthesized cell area with the macros (R01) and the design
area of the placed database with the macros (R02 on). R06 gives the clock
tree stage's own figures (placement parasitics). R07 gives the sign-off
command's slack over all modes and corners (hold at its worst corner), the
router's violation count and the routed cell area with the macros. R08 gives
the flow's own extracted figures after the ECO on R07's database; R09 and
R12 again the sign-off command's. R10 gives the tree stage's figures
(placement parasitics), R11 the flow's extracted figures of the routed
database before the ECO stage, and its DRC column the router's count. R13
is a trial of the trunk rule on a copy of R12's database. R14 gives the
flow's extracted figures of its routed database, before the ECO stage in
which it was stopped. R15 and R16 give the sign-off command's figures again;
R16 is R15's clone moved to 7be5699 before the ECO stage. R17 is the first
full run of release 1.1 with the spare cells, in a clean clone, and gives
the sign-off command's figures; its IDCODE trial is recorded beside it.
R18 is release 1.1, a clean clone of the commit whose ECO stage splits a
high-fanout net on a failing path (tried first on a copy of R17's routed
database, where one round took -4.4 ps to +6.4 ps, flow's figures); it
gives the sign-off command's figures, and its IDCODE trial is recorded
beside it (metal-only check passed in all three attempts; the version change
alone failed sign-off on hold by 0.042 ps; with spare buffers as a hold
repair it gave SIGNOFF PASS with 28 checks, first with five buffers, which
passed only because the port reference moved back, then with 25). ``runs/signoff.csv`` holds
the figures that ``signoff run --record`` wrote in R18 (``tps``) and in the
trial's third attempt (``tps-idcode2``).

Function checks
---------------

``signoff run signoff/tps.toml --only lock,design,bench,mutants`` (signoff
1.6d) on commit d472800, in a clean clone: design 14 of 14, bench 16 of 16
items (all twelve runs), mutants 30 of 30 caught over all modules and 17 of
20 in control logic; with the final bench (every macro made to fail in
``test=bist_fail``), 30 of 30 and 18 of 20, workload figure ``bench_quads_per_kcycle`` 500 at 4
lanes. The control survivors are listed in the README as weaknesses of
the bench. The whole CI script (function checks, flow through placement,
floorplan check, early sign-off) took 19 minutes 51 seconds on commit
3cae4b1 with the bench of that time.
