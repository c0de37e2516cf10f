R14 and R15 Trunk rule and lockup latch placement
=================================================

Both runs are ``make signoff`` in clean clones, with eight routing threads.
R14 ran commit 5194264, the first full pass with the trunk rule at the
minimum width. R15 ran commit de90c42, which adds one change to scan
stitching.

Cause
-----

In R12 the latest clock sink was the lockup latch ``scan_lockup_4_3``. It
takes the clock of the bank array's read-data gate, whose flops lie at x 200
to 207 um, but stitching had placed it midway to the first flop of the next
subtree, at (153.3, 124.2) um. The tree gave it a leaf buffer of its own,
100 um of wire from the gate, and it arrived at 335.5 ps at SS, the only
sink over 330 ps. That used 5.5 ps of the specification's 20 ps reserve.

Fix
---

Stitching now places a lockup latch beside the last flop of the subtree
whose clock it takes, so the tree's leaf clustering puts it with that
subtree's flops. The latch's output wire to the next subtree is longer
instead, which the 10 ns shift period covers.

R14 was stopped in its ECO stage, where detailed routing met DRT-1231 and
fell back to routing every net again, because R15 had passed the tree
stage by then. At the tree stage (global-route parasitics) the two compare
as follows::

    R14  balanced: leaf means 272.7 to 320.6 ps (latest clock_leaf_382)
    R15  balanced: leaf means 257.6 to 304.8 ps (latest clock_leaf_245)

R15 needed 168 pad buffers against 243 in R14.

R15 results
-----------

``signoff run --record`` gave SIGNOFF FAIL with 26 checks passed and one
failed, slack::

    fail hold/func/FF: -0.001923 ns (at least 0), u_writeback.head_data[182]$_DFF_P_/QN
         to u_bank_array.u_bank2.u_macro/wd_in[54]; 1 of 20310 endpoints miss

The same endpoint missed in shift, capture and tap. DRC passed with no
marker in the 66 sampled windows, so the trunk rule at the minimum width
holds in a full pass. The clock report on the routed database::

    PASS insertion ss: 315.3 ps over 9751 sinks, limit 350
    PASS skew ss: 50.3 ps (239.1 to 289.4), limit 80
    PASS insertion ff: 222.4 ps over 9751 sinks, limit 350
    PASS skew ff: 36.5 ps (169.7 to 206.2), limit 80
    PASS trunk: 0.57 ps/um to the farthest of 45 taps (191.8 ps over 334.5 um), limit 0.68
    latest path ss: u_writeback.gen_entry[0].data[213]$_DFF_P_/CLK at 315.3 ps
      pin and root buffer            40.0 ps
      trunk to the split             53.9 ps
      split to the region buffer     92.2 ps
      region net                      6.3 ps
      gate                           74.8 ps
      pads                            0.0 ps
      leaf                           48.1 ps

The latest sink is now a writeback flop, and 34.7 ps of the reserve is
left. The gate stage is still 24.8 ps over its 50 ps budget, which the
shorter earlier stages make up.

The hold miss came from the ECO stage. It repairs hold on the parasitics
of the routed database, then routes again every data net of each cell on a
touched net. The write-data net was one of those neighbours, its new wire
was faster than the old one, and nothing timed it again before sign-off.
The stage's own report after extraction showed the same figure::

    10_eco, extracted parasitics, clock propagated, 14 cells changed
    ff: setup WNS 313.1 ps, TNS 0.0 ps, hold WNS -1.9 ps

The target check also failed, on a false count: chains 4 and 5 stopped at
lockup latches that repair had sized from ``DLLx1`` to ``DLLx2``, and the
chain trace matched only ``DLLx1``. The netlist shift simulation flushed all
16 chains on the same netlist, and the trace with the wider match gave 16 of
16 chains of 602 or 603 flops and 103 latches at 103 subtree changes on
R15's database. The hand-off failed on the same trace.

Fix after R15
-------------

The ECO stage now runs in two rounds. The second reads the first round's
database and extracted parasitics, repairs and routes again what is
negative, and passes the database on unchanged when no slack is negative.
The chain trace takes any ``DLL`` latch.

==========================  ==============  ==============
figure                      R12             R15
==========================  ==============  ==============
insertion at SS             335.5 ps        315.3 ps
insertion at FF             240.4 ps        222.4 ps
skew at SS / FF             64.1 / 49.7 ps  50.3 / 36.5 ps
trunk                       0.60 ps/um      0.57 ps/um
DRC markers                 61              0
worst setup (sign-off)      +6.9 ps         +7.7 ps
worst hold (sign-off)       +5.1 ps         -1.9 ps
static IR drop VDD / VSS    1.97 / 1.89%    2.01 / 1.88%
==========================  ==============  ==============
