R17 Release 1.1 attempt
=======================

R17 is a clean clone of commit a1488c0 (spare cells, the IDCODE fields as
parameters, the clock stage budget split again), built from an empty build
folder with ``make signoff`` in an environment with an empty home folder,
then ``make handoff TPS_RUN=R17``. It started at 09:33 and the sign-off
command and own checks ended at 13:16 (UTC, eight routing threads).

Result: SIGNOFF FAIL on setup slack alone, by 23.5 ps at SS. Release 1.1 is
not made from it, and release 1.0 (R16) stays the signed-off release.

Flow
----

=============================  ============  ============  =====================
database (flow's figures)      setup at SS   hold at FF    change
=============================  ============  ============  =====================
tree (``7_cts``, estimated)    +1.3 ps       +1.0 ps
routed (``9_final``)           -4.4 ps       +5.3 ps       extracted
first round (``10_eco_1``)     -15.1 ps      +5.3 ps       9 cells, 409 nets
second round (``10_eco``)      -23.5 ps      +5.3 ps       1 cell, 254 nets
=============================  ============  ============  =====================

Each ECO round made setup worse. Every failing endpoint is a result bit of
lane 0, reached from the stage 3 subtract flag ``gen_lane[0].u_lane.s3_sub``
through one placement buffer that drives 111 loads (95 fF). In ``9_final``
that net's farthest pins see a slew of 288 ps and 94 ps of wire delay, and
the worst path misses by 4.4 ps. The first round resized the buffer and
routed the net again with the neighbours of every touched cell; its new
wires were slower (-15.1 ps). In the second round the repair of design
rules put a slew buffer (BUFx24) on that net before the timing repair. The
stage reads the routed parasitics from SPEF and had set no estimate for
changed nets, so the split net had no parasitics at all ("EST-0027 no
estimated parasitics", wire load model): the path read +6.4 ps, the timing
repair found no violation, and the routed result was -23.5 ps. A probe
on ``10_eco_1`` showed both readings (-15.07 ps before the design repair,
+6.40 ps after it); with the parasitic source set to global routing the
design repair stopped on a net without a complete global route (RSZ-0074),
and with the placement estimate it read +6.40 ps again.

A fanout limit at placement, judged at global route
---------------------------------------------------

A copy of R17's build ran again from placement with ``set_max_fanout 32``
before the placement stage's design repair (not committed), to see whether
building the high-fanout nets as trees removes the miss. The repair found
465 fanout violations and inserted 681 buffers in 470 nets. At global
route, after the routing stage's repair, setup read -4.8 ps (TNS -22.2 ps)
at SS and hold +4.3 ps at FF, against R17's -7.3 ps (TNS -12.8 ps) and
+6.4 ps at the same point. That is no clear gain, so the run was stopped
there, before detailed routing, and the limit was not taken into the flow.

Sign-off
--------

``signoff run signoff/tps.toml --record`` (signoff 1.6d) gave::

    SIGNOFF FAIL tps (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    FAIL  slack        101 of 105 items passed
            fail setup/func/SS: -0.023467 ns (at least 0), gen_lane[0].u_lane.s3_sub$_DFF_P_/QN to gen_lane[0].u_lane.result_reg[18]$_SDFF_PP0_/D; 17 of 20316 endpoints miss, by 0.2291 ns in all
            (capture, mbist and tap at SS the same)
            hold/shift/FF: 0.001856 ns, the worst hold over all modes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 66 of the die's 330 windows; --seed draws others
    PASS  clocks       40 of 40 items passed
            slew/func/TT: 48.157 ps (at most 60); 0 of 9975 pins over
    PASS  ir           2 of 2 items passed
            drop/VDD: 1.8666 % (at most 2.4); drop/VSS: 1.8916 % (at most 2.4)
    PASS  power        total 72.19 mW on the run test=workload, mode func, corner TT

Every other check passed: design, size, structure, bench, lvs, placement,
crossings, grid, macros, coverage, parasitics, electrical, corners,
gatesim, routing, mutants, exceptions, constrained, sdc and goals. The
recorded figures stay in the clone; ``runs/signoff.csv`` keeps R16's.

Own checks
----------

``flow/own_checks.sh`` passed all six on the same database::

    PASS insertion ss: 318.3 ps over 9841 sinks, limit 350
    PASS skew ss: 48.6 ps (243.2 to 291.8), limit 80
    PASS insertion ff: 222.5 ps over 9841 sinks, limit 350
    PASS skew ff: 32.2 ps (172.8 to 204.9), limit 80
    latest path ss: u_writeback.gen_entry[4].data[179]$_DFF_P_/CLK at 318.3 ps
      pin and root buffer            38.6 ps
      trunk to the split             52.2 ps
      split to the region buffer     93.5 ps
      region net                      8.2 ps
      gate                           84.8 ps
      pads                            0.0 ps
      leaf                           41.0 ps
    PASS trunk: 0.57 ps/um to the farthest of 53 taps (190.9 ps over 332.4 um), limit 0.68
    PASS SLVT share: 5657 SLVT of 57420 standard cells, 9.9% (LVT 15738, RVT 36025)
    PASS utilization: 55.2% (cells 8251 um2, macros 7725 um2, core 28964 um2)
    PASS chains: 16 of 16 chains from scan_in to their own scan_out
    PASS chain lengths: lengths 602 to 603 flops
    PASS lockup latches: 103 latches at 103 subtree changes, 104 subtrees
    PASS spares: 45 clusters of 16 cells, farthest row point 22.0 um from a cluster centre, limit 24 um
    PASS scan_shift, four_state, bist_tap

The 90 spare flops are among the tree's 9,841 sinks (9,751 in R16).
Insertion keeps 31.7 ps of room at SS, more than the 20 ps reserve, and the
stages above the taps take 192.5 ps of their 202 ps. The gate stage is
84.8 ps against its new 78 ps budget, so the re-split of finding F2 does not
hold on this run: the stages below the taps take 125.8 ps of their 128 ps
only because the leaf is 9 ps under its budget.

Hand-off
--------

``make handoff TPS_RUN=R17`` built the package from R17's database after
the own checks, with every step passed, 31 files: those of R16 and the
list of spare cells (``spare_cells.txt``: 720 cells in 45 clusters, 630
spare gates and flops free, each with master, location, orientation,
cluster and state). The stand-alone SDCs read back with 0 of 2034 figures
different in each of the ten files, and they show R17's setup miss
(-23.47 ps in ``tps_tap_ss.sdc``, as in every mode at SS). Nothing of it
is released.

DRC draws
---------

The sign-off drew 66 windows. Further draws ran on R17's GDS, each on its
own ``--out`` (``signoff run signoff/tps.toml --only drc --seed N``), and
``flow/drc_windows.py`` placed every window file on the die's 22 x 15 grid:

=================  ============  =================  =======================
draw               verdict       windows placed     not in an earlier draw
=================  ============  =================  =======================
sign-off (seed 0)  PASS          66 of 66           66
``--seed 2``       PASS          66 of 66           43
``--seed 3``       PASS          66 of 66           30
=================  ============  =================  =======================

Three draws passed, and together they covered 139 distinct windows of 330.
The other 191 windows were never drawn, and are unchecked. The draws with
seeds 2 and 3 each took 2,417 s on three cores while other runs shared the
machine.

Metal-only stage on this database
---------------------------------

The IDCODE trial on this database is recorded in its own file (R17 IDCODE
trial).
