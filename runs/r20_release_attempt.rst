R20 Release 1.2 attempt: the tck inverter
=========================================

R20 is a clean clone built from an empty build folder. Its flow inputs are
those of commit cc24d7a: the clone started at 0dda770 and was moved to
cc24d7a after the floorplan stage, and the change between the two touches
only the tree stage's inverter search and a test outside the flow. The
sign-off command, the own checks and the hand-off ran at cc24d7a.

It carries R19's mends and one more: the tree stage sizes every inverter
that ``tck`` reaches and that drives clock pins to ``INVx8_ASAP7_75t_L``.
The log of the tree stage reads::

    tck inverter _82100_ (INVx1_ASAP7_75t_R): INVx8_ASAP7_75t_L for 18 clock pins
    tck inverters sized: 1

The clock report gained a TT corner and a verdict on the worst slew at every
register clock pin of both clocks, the SRAMs' among them, against the
specification's 60 ps.

Result: the sign-off command passed every check but one item, the pending
row of R19's clock miss, which the clocks check asks to remove once nothing
fails under it. The own clock report failed on the clock slew of one SRAM
pin. R20 is not released; R21 mends the SRAM clock wire.

Flow
----

The flow took 58 minutes from synthesis to the views on this machine.

=============================  ============  ============  ========================================
database (flow's figures)      setup at SS   hold at FF    change
=============================  ============  ============  ========================================
routed (``9_final``)           +20.7 ps      +0.6 ps       extracted
first round (``10_eco_1``)     +20.7 ps      +5.2 ps       8 cells, 408 nets routed again
second round (``10_eco``)      +20.7 ps      +5.2 ps       no negative slack: ``10_eco_1`` passed on
=============================  ============  ============  ========================================

Sign-off
--------

``make signoff`` (``signoff run signoff/tps.toml --record``) gave::

    FAIL  clocks       40 of 41 items passed, 1320 s
            fail pending/*: nothing fails under the pending row tps:clocks: remove the row
    SIGNOFF FAIL tps (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clock slew figure was 50.18 ps at TT (R19: 127.95 ps). Setup slack was
+20.7 ps and hold +5.2 ps, power 72.43 mW (estimate), IR drop 1.88%
(estimate). ``signoff run --release`` on the same build passed 28 checks and
failed clocks on the same row.

Own checks
----------

``flow/own_checks.sh`` passed five of six. The clock report failed::

    clock pin u_bank_array.u_bank5.u_macro/clk                     63.2 ps at TT
    FAIL clock slew tt: 63.2 ps at u_bank_array.u_bank5.u_macro/clk, 2 of 19976 pin edges over, limit 60

Its other verdicts passed: insertion 314.9 ps at SS and 222.8 ps at FF, skew
49.6 and 37.1 ps, trunk 0.57 ps/um over 334.3 um. The next pin after the
SRAMs read 50.2 ps, the sign-off command's figure; the command judged 9,977
clock pins and the report 9,988 (19,976 pin edges), the eleven SRAM pins
being the difference.

Cause: the lower row of banks has its clock pins in the pin channels, where
no row stands, so the SRAM's own buffer sits up to 30 um away at the end of
the channel, and its wire ran on the lower layers (828 ohm on the long run
of ``clock_macro_6`` in the SPEF). On the same database with every SRAM
buffer swapped to ``BUFx24_ASAP7_75t_L`` and the wires unchanged, the pin
read 60.0 ps, so the wire sets the slew, not the drive. R21 routes these
nets on M6 and M7 with the other upper clock nets.

Check of the check
------------------

``tests/clock_slew/run.sh`` sets the ``tck`` inverter on R20's routed
database back to ``INVx1_ASAP7_75t_R`` and runs the clock report. It
passed: the report failed on the slew verdict alone, with
``u_tap.test_reg[9]$_DFFE_NN1P_/CLK`` at 127.9 ps at TT and 38 pin edges
over (the 18 TAP register pins on both edges and ``u_bank5``'s), against
127.95 ps in R19's sign-off.
