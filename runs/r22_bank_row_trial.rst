R22 Trial: the lower bank row upside down
=========================================

R22 is a clean clone built from an empty build folder at commit b16987e. It
stands the lower row of banks in MX and R180, pin edges unchanged, so that
the SRAM clock pins of that row, 0.3 um below the top of an upright macro,
face the rows below the row and not the 1.2 um between the two rows. Its
clock mark on the SRAM clock nets is taken out again (R21's record).

Before the full run, a trial clone of the same change was built to the tree
stage: on global routes the worst clock pin read 43.2 ps at TT, no SRAM pin
among the five worst, and insertion at SS 358.1 ps against the limit of
350 ps (R20: 333.6 ps at the same stage), the latest path now ending at the
bank read registers. The floorplan check passed on its placed database
(utilization 53.9%, five facing pairs).

Flow
----

=============================  ============  ============  ========================================
database (flow's figures)      setup at SS   hold at FF    change
=============================  ============  ============  ========================================
routed (``9_final``)           -8.1 ps       -5.4 ps       extracted
first round (``10_eco_1``)     +17.1 ps      +5.2 ps       26 cells, one 65-load net split; all 58,046 signal nets routed again after DRT-1231
second round (``10_eco``)      +17.1 ps      +5.2 ps       no negative slack: ``10_eco_1`` passed on
=============================  ============  ============  ========================================

The clock report on ``10_eco`` passed every verdict: insertion 332.7 ps at
SS (17.3 ps of room, against 35.5 ps in R21) and 231.2 ps at FF, skew 57.8
and 31.8 ps, trunk 0.57 ps/um over 339.3 um, and clock slew at TT 39.2 ps
at a flop, with every SRAM pin below it (R21: 58.6 ps at ``u_bank5``).
The latest path at SS, to ``u_req_issue.treq_data[263]``, carries 31.1 ps of
balance pads, against the specification's budget of none: a leaf padded on
the tree stage's global routes became the latest sink once routed.

Sign-off
--------

``make signoff`` at b16987e gave SIGNOFF PASS with 28 checks (setup +17.1
ps, hold +5.2 ps, clock pin slew 39.2 ps at TT, IR drop 1.91% as an
estimate, power 72.48 mW as an estimate, wire 403,440 um), all six own
checks passed, and ``signoff run --release`` passed 29 checks. The
hand-off was not part of this record.

R22 is not adopted. R21 passed every check with the floorplan of the
releases before it, with 35.5 ps of insertion room, and R22 left 17.3 ps
with a padded latest path, which the specification's clock tree section
rules out.
