R19 Release 1.2 attempt
=======================

R19 is a clean clone built from an empty build folder with an empty home
folder. It carries three RTL mends (TEST_MODE and the instruction register
on the falling edge of ``tck``, the memory test's idle condition without
shader reads and stray returns, a tag no longer outstanding once its return
is taken) and three flow mends (the repair stages read the constraints after
their parasitics, the views are written on propagated clocks and checked
against the sign-off timing, the clock report holds the trunk to 0.60
ps/um).

Result: SIGNOFF FAIL on one check, clocks. Release 1.2 is not signed off,
and release 1.1 (R18) stays the released database.

How it ran
----------

The flow stages ran at a working state whose flow inputs equal those of
commit 10d8a45: every content stamp in ``build/tps/stamps`` matched that
commit when the clone was moved to it, and ``make`` had nothing to redo. The
sign-off command, the own checks and the hand-off ran at 10d8a45 (the
hand-off at 6be1f7e, which changes only its date test, below).

The first start stopped in the clock tree stage on the new port reference
check::

    Error: cts.tcl, 542 cts: the SDC counts the clk port budgets from u_writeback.gen_entry[0].data[19]$_DFF_P_/CLK, but on the loaded parasitics the reference is gen_lane[1].u_lane.result_reg[19]$_SDFF_PP0_/CLK: read the parasitics before the SDC

The estimate had been made on ideal clocks, and an estimate made after the
SDC propagates them differs. The estimate stages now propagate the clocks,
estimate and then read the SDC, and the run went on from the clock tree
stage. On an ORFS gcd the same check failed in both wrong orders and passed
in this one. In R19 it passed in the tree, routing and both ECO rounds.

=============================  ============  ============  ========================================
database (flow's figures)      setup at SS   hold at FF    change
=============================  ============  ============  ========================================
routed (``9_final``)           +23.1 ps      -0.6 ps       extracted
first round (``10_eco_1``)     +23.1 ps      +5.2 ps       7 cells, 398 nets routed again
second round (``10_eco``)      +23.1 ps      +4.9 ps       no negative slack: ``10_eco_1`` passed on
=============================  ============  ============  ========================================

No round needed the full reroute after DRT-1231 this time.

Sign-off
--------

``signoff run signoff/tps.toml --record -j 8`` (signoff 1.6d) gave::

    FAIL  clocks       35 of 40 items passed, 1407 s
            fail slew/func/TT: 127.95 ps (at most 60), u_tap.test_reg[9]$_DFFE_NN1P_/CLK; 18 of 9977 pins over
            (shift, capture, mbist and tap the same)
    SIGNOFF FAIL tps (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, slack among them: setup +23.1 ps, hold +4.7 ps,
wire 405,310 um, power 72.43 mW (estimate),
the 12 bench runs with the three new tests inside the tap, bist and order runs, gate-level simulation, equivalence with
the RTL, mutants, DRC on its draw and LVS. ``signoff run --release -j 6`` on
the same build passed 28 checks, lock and record among them, and failed on
clocks alone.

Cause of the miss: synthesis maps the 18 falling-edge TAP registers to
rising-edge flops behind one ``INVx1_ASAP7_75t_R`` on ``tck`` (net
``_09882_``). The tree stage builds the ``tck`` tree up to that inverter,
which then drives 18 clock pins on its own. The fix belongs in the tree
stage (size the inverter or put the tree behind it) and has not run.

Own checks and hand-off
-----------------------

``flow/own_checks.sh`` passed all six: clock report (insertion 311.1 ps at
SS and 221.5 ps at FF, skew 46.2 and 35.9 ps, trunk 0.58 ps/um over
334.3 um against 0.60, each limit equal to the specification's), target
check (SLVT 10.7%, chains 602 to 603, 105 lockup latches), floorplan check,
scan shift, four-state reset and the memory test and TAP on the netlist.

``make handoff TPS_RUN=R19`` first stopped on its input dates::

    build/tps/10_eco.spef is older than build/tps/10_eco.odb

The ECO stage dates the copies that it passes on in whole seconds, so the
database and its SPEF share one second. The test now fails only on an input
strictly older than the database. The rerun passed every step and wrote 31
files. The new view check passed 12 of 12 figures at SS and at FF (for
example ``treq_valid`` rise at SS: view 606.7 ps, sign-off 653.0 ps). Views
written from the same database with the earlier ``views.tcl`` on ideal
clocks failed 12 of 12 at both corners (``treq_valid`` at SS: 343.1 ps
against 653.0 ps; ``tret_data[85]`` hold at FF: -90.4 ps against 115.0 ps).
The package is not released, because sign-off failed.
