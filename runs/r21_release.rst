R21 Release 1.2
===============

R21 is a clean clone built from an empty build folder. Its flow ran at
commit 8084562, and the clone was moved to b6e3d88 before the sign-off;
that commit only empties ``signoff/pending`` and changes no flow input. The
sign-off command, the own checks and the hand-off ran at b6e3d88.

Result: SIGNOFF PASS with 28 checks, ``signoff run --release`` passed 29
checks, all six own checks passed on the same database, and ``make handoff
TPS_RUN=R21`` passed every step. Release 1.2 is R21's database.

What the release mends
----------------------

Three RTL faults of release 1.1, each with the bench test that failed on
the RTL before its mend (commit de2d318) and passes now:

- TEST_MODE, the done register and the instruction register load on the
  falling edge of ``tck`` in Update-DR and Update-IR (commit 2b1100f).
  ``tap_update_edge`` stops ``tck`` low after that edge::

    ERROR cycle 906: no memory test hold 40 cycles after the falling edge of tck in Update-DR, with tck stopped low there: TEST_MODE start not written at that edge

- The memory test's idle term is every slot free and no tag valid; shader
  reads and stray returns no longer hold off its start (commit 8bbf6a3).
  ``bist_busy_ports``::

    ERROR cycle 1158: no memory test hold 40 cycles after the start, with a shader read offered in every cycle: they kept the test from starting
    ERROR cycle 3820: no memory test hold 40 cycles after the start, with a stray return in every cycle with a credit: they kept the test from starting

- A tag stops being outstanding when its return is taken: a lookup hit
  clears its sent bit, so a copy taken while the first waits in the return
  buffer is a stray (commit 8bbf6a3). ``return_repeat``::

    ERROR cycle 72: task 0 offered for release after tag 0 was returned twice, before the return of tag 1: the copy was counted
    ERROR cycle 73: task 0 released in slot 0 early: closed, 2 of 2 requests, 1 returns

Four flow faults, each with the check that shows it:

- The ECO, metal-only, tree and routing stages load their parasitics before
  they read the SDC, and ``flow/port_reference.tcl`` stops a stage whose port
  reference register differs from the one on its parasitics (commit
  9907547). In R19 the check stopped the tree stage once, in an order that
  had been wrong; in R21 it passed in the tree, routing and both ECO
  rounds. The ECO's hold margin now reaches the port inputs: sign-off's
  worst hold at FF is +5.26 ps, on an internal scan path, so every input
  has at least that (release 1.1: +1.7 ps on ``tret_data[85]``).
- The views are written on propagated clocks, and the hand-off compares 12
  arcs and constraints of each view with the sign-off timing
  (``flow/check_views.py``, commit ed2526e). Views written on ideal clocks
  from R19's database failed 12 of 12 at both corners (R19's record).
- The clock report holds the trunk to the specification's 0.60 ps/um and
  checks each of its limits against the specification's text (commit
  d3d2b9e).
- The tree stage sizes the inverter through which synthesis clocks the 18
  falling-edge TAP registers to ``INVx8_ASAP7_75t_L`` (commit 0dda770,
  search through buffers cc24d7a); R19's sign-off failed clocks at 127.95
  ps of slew there. The clock report gained a verdict on the slew at TT of
  every register clock pin, and ``tests/clock_slew/run.sh`` shows it fail
  on R20's database with the inverter set back to ``INVx1`` (127.9 ps, R20's
  record).

Flow
----

The flow took an hour from synthesis to the views, with R20's sign-off and
R22's flow on the machine at the same time.

=============================  ============  ============  ========================================
database (flow's figures)      setup at SS   hold at FF    change
=============================  ============  ============  ========================================
routed (``9_final``)           +21.0 ps      +0.6 ps       extracted
first round (``10_eco_1``)     +21.0 ps      +5.3 ps       8 cells, 408 nets routed again
second round (``10_eco``)      +21.0 ps      +5.3 ps       no negative slack: ``10_eco_1`` passed on
=============================  ============  ============  ========================================

The change of R21 to R20, a clock mark on the nets from the SRAMs' own clock
buffers, did not do what it was for. Global routing applies the clock layer
range only to nets that drive no register clock pin, so those nets stayed on
the lower layers: on R21's tree database ``clock_macro_6`` had guides on M1
to M5, and its long run reads 830 ohm in the SPEF as in R20 (828 ohm). The
tree stage's log equalled R20's line for line, but the routed databases
differ (setup +21.0 against +20.7 ps).

Sign-off
--------

``make signoff`` (``signoff run signoff/tps.toml --record``, signoff 1.6d)::

    SIGNOFF PASS tps: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures: setup +20.98 ps (func, SS, ``u_iterator.lane_b[29]`` to
``gen_lane[2].u_lane.s1_big[16]``), hold +5.26 ps (FF, scan path into
``u_writeback.return_data[207]``), clock pin slew 50.19 ps at TT with none of
9,977 pins over 60 ps, port register skew 27.5 ps at SS against 55.6 ps,
IR drop VDD 1.87% and VSS 1.88% (estimate), power 72.43 mW (estimate),
wire 405,411 um, 57,635 placed cells, cell area 8,318.1 um2. DRC passed on
its draw of 66 of the die's 330 windows. ``signoff run --release`` on the
same build::

    SIGNOFF PASS tps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks
----------

``flow/own_checks.sh`` passed all six. Clock report: insertion 314.5 ps at
SS and 222.3 ps at FF (limit 350), skew 49.3 and 36.7 ps (limit 80), port
registers within 27.6 ps of their mean of 258.8 ps at SS and 18.7 ps of
184.6 ps at FF, trunk 0.57 ps/um over 334.3 um (limit 0.60), clock slew at
TT 58.6 ps at ``u_bank_array.u_bank5.u_macro/clk`` (limit 60), the next pin
50.2 ps. Target check: SLVT 10.7% of 57,635 cells, 16 chains of 602 or 603
flops, 105 lockup latches for 106 subtrees. Floorplan check on the routed
database: 45 spare clusters, farthest row point 22.0 um. Scan shift,
four-state reset, and the memory test and TAP on the final netlist passed.

The SRAM pin's 58.6 ps leaves 1.4 ps, and R20 read 63.2 ps on a tree that
equalled R21's: the margin comes from the router's detail, not from a
change that holds it. The figure rests on the typical-only SRAM model's pin
capacitance, so it is an estimate.

Hand-off
--------

``make handoff TPS_RUN=R21`` passed every step and wrote 31 files. The view
check passed 12 of 12 figures at SS and at FF, for example ``treq_valid``
rise at SS: view 612.5 ps, sign-off 659.2 ps; ``tret_data[85]`` hold rise at
FF: view 99.5 ps, sign-off 114.9 ps. Each of the ten stand-alone SDC files
gave 0 of 2,034 timing figures different from the original constraints.
