R18 Release 1.1
===============

R18 is a clean clone of commit e725f1c, built from an empty build folder
with ``make signoff`` in an environment with an empty home folder, then
``make handoff TPS_RUN=R18``. It started at 15:29, the sign-off command and
the own checks ended at 19:15 and the hand-off at 19:52 (UTC, eight routing
threads; the ECO round's full reroute took about an hour of it).

Result: SIGNOFF PASS, 27 checks passed, and all six own checks passed on the
same database. Release 1.1 is R18's database.

What changed from R17
---------------------

Commit e725f1c changes only the ECO stage (``flow/eco.tcl``) and the
trial's sign-off target. R17's routed database missed setup by 4.4 ps on
lane 0's result bits behind one placement buffer that drives 111 loads
(95 fF, 288 ps of slew at the far pins, 94 ps of wire), and each ECO round
made it worse (R17 run record). The stage now:

- splits a net of more than 32 loads whose driver's setup slack is under
  the repair's 5 ps margin in two by location, along the longer side of
  its loads' box. The half away from the driver gets a new buffer of the
  driver's master at that half's centre, fed from the driver's input where
  the driver is a buffer, so that both halves stay one stage from their
  source. Sizing could not mend such a net: a larger driver leaves the wire
  as it is, and rebuffering failed on it (RSZ-0075);
- rejects a round that leaves the worst slack (setup and hold at both
  corners) below its input's, passes its input on in its place and keeps
  the rejected result beside it; a second round after a rejected first
  one passes its input on.

The split was tried first on a copy of R17's routed database (``9_final``)
with the committed stage, one round, eight routing threads::

    eco: split net7609 (111 loads, driver place7610 slack -4.4 ps): 55 loads to split0 (BUFx10_ASAP7_75t_SL) at 16.46 81.81 um, fed from _09517_
    eco: 6 cells new, resized or moved, 328 nets routed again
    10_eco_1, extracted parasitics, clock propagated, 6 cells changed
    ss: setup WNS 6.4 ps, TNS 0.0 ps, hold WNS 17.6 ps
    ff: setup WNS 301.2 ps, TNS 0.0 ps, hold WNS 5.3 ps

The miss of 4.4 ps became +6.4 ps in 40 minutes; the worst path was then
the same structure in lane 1 (its subtract flag's buffer drives 62 loads at
+6.4 ps, above the split's margin). The sign-off command was not run on that
copy. The flow's extracted figures had equalled the sign-off command's on
R17's final database (-23.5 ps both).

Repeatability
-------------

R18 repeated R17's synthesis, placement and scan stitch to the byte
(``1_synth.v`` and ``6_stitch.odb`` identical), but not the tree stage: its
legalization mirrored 21,589 instances against R17's 21,588, and from there
the databases differ. R18's routed database read +0.8 ps at SS where R17's
read -4.4 ps. A run of this flow therefore repeats R17 only up to the scan
stitch, and a figure of an earlier run is not a prediction of a later one
past that stage.

Flow
----

=============================  ============  ============  ========================================
database (flow's figures)      setup at SS   hold at FF    change
=============================  ============  ============  ========================================
routed (``9_final``)           +0.8 ps       +5.0 ps       extracted
first round (``10_eco_1``)     +10.2 ps      +6.6 ps       net7609 split, 7 cells, 544 nets
second round (``10_eco``)      +10.2 ps      +6.6 ps       no negative slack: ``10_eco_1`` passed on
=============================  ============  ============  ========================================

R18's routed database had no negative slack, but its driver of 111 loads
(again ``place7610`` behind lane 0's subtract flag) was at +0.8 ps, under
the split's 5 ps margin, so the first round split it the same way (55 loads
to ``split0``). The design repair then inserted six buffers for slew and the
timing repair found no violation. The router stopped on a scan enable pin
without an access point (DRT-1231, ``u_writeback.gen_entry[5].data[106]``),
and the stage's fallback routed all 57,352 signal wires again from the
global routes (about an hour). The result was accepted: its worst slack
(+6.6 ps) is above the input's (+0.8 ps). No round of R17's copy or of R18
was rejected, so the rejection path of the stage has not run yet.

Sign-off
--------

``signoff run signoff/tps.toml --record`` (signoff 1.6d) gave::

    SIGNOFF PASS tps: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    PASS  slack        105 of 105 items passed
            setup/func/SS: 0.01016 ns, u_iterator.gen_operand[3].dx[1]$_DFF_P_/QN to gen_lane[0].u_lane.s1_big[18]$_DFF_P_/D
            (capture, mbist and tap at SS the same)
            hold/func/FF: 0.001719 ns, tret_data[85] to u_writeback.return_data[85]$_DFF_P_/D
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 66 of the die's 330 windows; --seed draws others
    PASS  clocks       40 of 40 items passed
            slew/func/TT: 42.7 ps (at most 60); 0 of 9975 pins over
    PASS  ir           2 of 2 items passed
            drop/VDD: 1.8667 % (at most 2.4); drop/VSS: 1.8917 % (at most 2.4)
    PASS  power        total 72.19 mW on the run test=workload, mode func, corner TT

The other checks passed too: design, size, structure, placement, bench,
grid, lvs, macros, coverage, crossings, parasitics, electrical, corners,
routing, gatesim, mutants (the two control survivors listed in the README),
exceptions, constrained, sdc and goals. Wire length 393,105 um. The
recorded figures are in ``runs/signoff.csv``. Every slack that touches an
SRAM, and the power and IR figures, rest on the typical-only SRAM views and
are estimates.

Own checks
----------

``flow/own_checks.sh`` on the same database::

    PASS insertion ss: 319.7 ps over 9841 sinks, limit 350
    PASS skew ss: 49.5 ps (243.7 to 293.1), limit 80
    PASS insertion ff: 223.6 ps over 9841 sinks, limit 350
    PASS skew ff: 33.7 ps (172.2 to 205.9), limit 80
    latest path ss: u_writeback.gen_entry[4].data[179]$_DFF_P_/CLK at 319.7 ps
      pin and root buffer            39.2 ps
      trunk to the split             52.6 ps
      split to the region buffer     93.5 ps
      region net                      8.2 ps
      gate                           85.1 ps
      pads                            0.0 ps
      leaf                           41.1 ps
    PASS trunk: 0.58 ps/um to the farthest of 53 taps (191.8 ps over 332.4 um), limit 0.68
    PASS SLVT share: 5656 SLVT of 57421 standard cells, 9.9% (LVT 15739, RVT 36026)
    PASS utilization: 55.2% (cells 8252 um2, macros 7725 um2, core 28964 um2), 54% at the floorplan
    PASS chains: 16 of 16 chains from scan_in to their own scan_out
    PASS chain lengths: lengths 602 to 603 flops
    PASS chain coverage: 9635 of 9635 SDFH flops on exactly one chain, 0 on none
    PASS lockup latches: 103 latches at 103 subtree changes, 104 subtrees
    PASS spares: 45 clusters of 16 cells, farthest row point 22.0 um from a cluster centre, limit 24 um
    PASS scan_shift, four_state, bist_tap

The stages above the taps took 193.5 ps of their 202 ps, and the gate and
leaf below the latest tap 126.2 ps of their joint 128 ps (the
specification's clock tree section); insertion keeps 30.3 ps of room at
SS, more than the 20 ps reserve.

Release
-------

``signoff run signoff/tps.toml --release`` ran in the project's workspace
at commit e725f1c with R18's ``runs/signoff.csv``, on a copy of R18's build
folder, in 3,040 s while other runs shared the machine::

    PASS  lock         2 of 2 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS tps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release. Release 1.1 is R18's database.

Hand-off
--------

``make handoff TPS_RUN=R18`` built the package from R18's database after
the own checks, with every step passed, 31 files, among them the list of
spare cells (``spare_cells.txt``: 720 cells in 45 clusters, 630 spare gates
and flops free, each with master, location, orientation, cluster and
state). The ten stand-alone SDCs read back alone with 0 of 2034 figures
different in each; at SS they give setup +10.16 ps and hold +15.17 ps in
func, at FF hold +1.72 ps, as the sign-off command does.

DRC draws
---------

The sign-off drew 66 windows. Further draws ran on R18's GDS, each on its
own ``--out`` (``signoff run signoff/tps.toml --only drc --seed N -j 3``),
and ``flow/drc_windows.py`` placed every window file on the die's 22 x 15
grid:

=================  ============  =================  =======================
draw               verdict       windows placed     not in an earlier draw
=================  ============  =================  =======================
sign-off (seed 0)  PASS          66 of 66           66
``--seed 2``       PASS          66 of 66           43
``--seed 3``       PASS          66 of 66           30
``--seed 4``       PASS          66 of 66           18
``--seed 5``       PASS          66 of 66           17
=================  ============  =================  =======================

Five draws passed, and together they covered 174 distinct windows of 330;
the other 156 were never drawn and are unchecked. The sign-off draw and
seeds 2 and 3 covered the same 139 windows as on R17's GDS. The draws took 3,187
s and 3,210 s (seeds 2 and 3) and about 1,810 s (seeds 4 and 5) on three
cores each while other runs shared the machine.
