R21 Release 1.2 attempt: SRAM clock nets as upper clock nets
=============================================================

R21 is a clean clone built from an empty build folder at commit 8084562,
moved to b6e3d88 (the pending list emptied, no flow input changed) before
its sign-off. It adds one change to R20: the nets from the SRAMs' own clock
buffers to their clock pins are marked as clock nets for global routing,
which routes the trunk, region and gate nets on M6 and M7.

Result: the change had no effect on the SRAM clock wires. OpenROAD's global
router applies the clock layer range only to clock nets that drive no
register clock pin; a net into a clock pin is routed on the signal layers
whatever its mark. On R21's tree database, global routing gave
``clock_macro_6`` guides on M1 to M5 and the clock report read the same
figures as on R20's (``u_bank4`` clock pin 60.2 ps at TT on the global
routes). The tree stage's log equalled R20's line for line. The mark was
taken out again, and R22 turns the lower bank row upside down instead.

Flow
----

=============================  ============  ============  ========================================
database (flow's figures)      setup at SS   hold at FF    change
=============================  ============  ============  ========================================
routed (``9_final``)           +21.0 ps      +0.6 ps       extracted
first round (``10_eco_1``)     +21.0 ps      +5.3 ps       8 cells, 408 nets routed again
second round (``10_eco``)      +21.0 ps      +5.3 ps       no negative slack: ``10_eco_1`` passed on
=============================  ============  ============  ========================================
