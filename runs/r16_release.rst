R16 Release run
===============

R16 is the clone of R15 (a clean clone of commit de90c42), moved to commit
7be5699 after R15 had finished and run again with ``make signoff``. The
commit changes only the ECO stage (``flow/eco.tcl`` and its two rules in
``flow/flow.mk``) and the chain trace of the own target check and the
hand-off (``flow/scan_trace.tcl``). No input of synthesis, floorplan, power
grid, scan, placement, stitching, the clock tree or routing changed, so make
kept R15's databases up to ``9_final`` and ran the ECO stage and everything
after it. The first ECO round wrote a DEF byte for byte equal to R15's ECO
result, as expected at a fixed thread count.

ECO
---

=============================  ============  ============  =====================
database (extracted)           setup at SS   hold at FF    change
=============================  ============  ============  =====================
routed (``9_final``)           +2.7 ps       -6.2 ps
first round (``10_eco_1``)     +7.7 ps       -1.9 ps       14 cells, 352 nets
second round (``10_eco``)      +7.7 ps       +5.6 ps       2 cells, 22 nets
=============================  ============  ============  =====================

The second round found the two hold endpoints that the first round's
routing had made faster, inserted one hold buffer on each, and routed 22
nets again with no violation left.

Sign-off
--------

``signoff run signoff/tps.toml --record`` (signoff 1.6d) gave::

    SIGNOFF PASS tps: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    PASS  slack        105 of 105 items passed
            hold/func/FF: 0.00482 ns (at least 0), srd_addr[5] to u_shader_read.port_addr[5]$_DFF_P_/D
    PASS  drc          3 of 3 items passed
            note: the deck ran on 66 of the die's 330 windows; --seed draws others
    PASS  electrical   31 of 31 items passed
            slew/func/SS: 0 pins over; worst _75514_/A 0.299 ns (at most 0.32)
    PASS  clocks       40 of 40 items passed
            slew/func/TT: 46.378 ps (at most 60); 0 of 9885 pins over
    PASS  ir           2 of 2 items passed
            drop/VDD: 2.0051 % (at most 2.4), 14 mV at clock_leaf_518_buffer (21.762, 26.73)
            drop/VSS: 1.8834 % (at most 2.4), 13.2 mV at u_bank_array.u_bank7.u_macro (186.776, 57.504)

The lock check is not applicable in a clone outside the project's
workspace. It passed in the release run below.

Own checks
----------

``flow/own_checks.sh`` ran on the same database after the sign-off
command::

    PASS insertion ss: 315.4 ps over 9751 sinks, limit 350
    PASS skew ss: 50.3 ps (239.1 to 289.4), limit 80
    PASS insertion ff: 222.4 ps over 9751 sinks, limit 350
    PASS skew ff: 36.5 ps (169.7 to 206.2), limit 80
    PASS trunk: 0.57 ps/um to the farthest of 45 taps (191.8 ps over 334.5 um), limit 0.68
    latest path ss: u_writeback.gen_entry[0].data[213]$_DFF_P_/CLK at 315.4 ps
      pin and root buffer            40.0 ps
      trunk to the split             53.9 ps
      split to the region buffer     92.2 ps
      region net                      6.3 ps
      gate                           74.8 ps
      pads                            0.0 ps
      leaf                           48.2 ps
    PASS SLVT share: 5645 SLVT of 56701 standard cells, 10.0% (LVT 14954, RVT 36102)
    PASS utilization: 54.8% (cells 8156 um2, macros 7725 um2, core 28964 um2)
    PASS chains: 16 of 16 chains from scan_in to their own scan_out
    PASS chain lengths: lengths 602 to 603 flops
    PASS lockup latches: 103 latches at 103 subtree changes, 104 subtrees
    PASS scan: 34 checks, 0 failed
    PASS xcheck: 8 checks, 0 failed
    PASS bist_pass: 26 checks, 0 failed
    PASS bist_fail_u_coef_b: 27 checks, 0 failed
    PASS bist_fail_u_bank5: 27 checks, 0 failed

The floorplan check on the routed database passed all its items. Insertion
keeps 34.6 ps of room under the 350 ps limit, more than the specification's
20 ps reserve. The gate stage is 24.8 ps over its budget, and the trunk,
branch, region net and leaf stages are 39.4 ps under theirs together.

Hand-off
--------

``make handoff TPS_RUN=R16`` built the package from R16's database after
the own checks. Its manifest marks the commit dirty, because ``--record``
had rewritten ``runs/signoff.csv`` in the clone. Every step passed, 30
files::

    PASS views, netlists and scan chain order
    PASS timing and constraints of func at ss ... of tap at ff (10 sessions)
    PASS TAP register map
    PASS IR drop from build/signoff/tps/report.json
    PASS GDS top cell and empty SRAM cell
    PASS sdc/tps_func_ss.sdc: 0 of 2034 figures differ, setup WNS 7.68 ps, hold WNS 25.26 ps, 0 unconstrained endpoints
    ...
    PASS sdc/tps_tap_ff.sdc: 0 of 2034 figures differ, setup WNS 318.93 ps, hold WNS 4.82 ps, 0 unconstrained endpoints
    PASS stand-alone SDC, each read alone

The shift-mode SDCs leave 12,161 endpoints unconstrained, as in R12,
because shift mode times only the chains.

Release
-------

``signoff run signoff/tps.toml --release`` ran in the project's workspace
at commit 7be5699 with R16's ``runs/signoff.csv``, on a copy of R16's build
folder, in 2,081 s::

    PASS  lock         2 of 2 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS tps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release. Release 1.0 is R16's database.

====================================  ===================  ===================
figure                                R12 (0285dad)        R16 (7be5699)
====================================  ===================  ===================
sign-off verdict                      FAIL (DRC)           PASS, 27 checks
setup slack, all modes                +6.9 ps              +7.7 ps
hold slack, all modes                 +5.1 ps              +4.8 ps
DRC markers, sampled windows          61                   0
insertion at SS / FF                  335.5 / 240.4 ps     315.4 / 222.4 ps
skew at SS / FF                       64.1 / 49.7 ps       50.3 / 36.5 ps
trunk                                 0.60 ps/um           0.57 ps/um
clock slew at TT                      43.4 ps              46.4 ps
IR drop VDD / VSS                     1.97% / 1.89%        2.01% / 1.88%
power (estimate)                      71.7 mW              71.6 mW
routed standard cells                 56,734               56,701
====================================  ===================  ===================

``signoff run --only drc --seed 2`` on the same GDS drew another 66
windows, which may overlap the first draw, and passed. Windows outside
both draws were not checked, and every slack that touches a macro rests
on its typical-only timing view, so it is an estimate.
