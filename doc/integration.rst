Integration notes
=================

These notes are for the owner of the GPU top level, who places four copies of
``tps``, one beside each shader core.

Placement and pins
------------------

The block is a 3:2 rectangle of 213.84 x 142.56 um whose long edge faces north
toward the texture unit. The rasterizer link enters on the west edge, the
shader ports leave on the east edge, the texture request pins lie on the west
half of the north edge and the texture return pins on its east half. The test
and TAP pins are on the south edge, and ``clk`` and ``rst_n`` are at the
southwest corner, where the GPU clock spine drops. The outline, pin order and
LEF come from the hand-off views that ``make views`` writes. Coordinates in
these notes have their origin at the southwest corner of the die.

Signals route on M1 to M7 inside the block. M8 and M9 carry only power, so the
top level can route over the block on M8 and M9 only where its own power grid
allows.

Clock
-----

``clk`` is balanced with the texture unit's clock. The block's tree is built
for an insertion delay of at most 350 ps from the pin and a skew of at most
80 ps at every corner. As built in run R21 (release 1.2) it meets both.

==================================  ======  ==================  ==================
figure                              limit   R21, SS             R21, FF
==================================  ======  ==================  ==================
insertion, pin to latest register   350 ps  314.5 ps            222.3 ps
skew                                80 ps   49.3 ps             36.7 ps
register arrivals from the pin              237.1 to 286.4 ps   166.6 to 203.3 ps
mean arrival at the port registers          258.8 ps            184.6 ps
==================================  ======  ==================  ==================

The figures come from the clock report on the routed database of run R21
(commit b6e3d88) with extracted parasitics. Insertion is the latest arrival
at a register with the late derate. Skew and the register arrivals take each
register at the mean of its early and late arrival.

The port budgets count from the mean clock arrival at the block's registers,
not from the pin, so the top level balances its clock to that mean. The port
registers must arrive within 55.6 ps (5% of the period) of it, which the clock
report checks. ``tck`` is asynchronous to ``clk`` and runs at up to 50 MHz.

Port timing
-----------

The block was closed against these conditions at its ports. The top level
must meet them for the block's timing to hold.

===============  ==============================================================
item             value
===============  ==============================================================
driver           ``BUFx4_ASAP7_75t_L`` (LVT) on every input, the clocks included
load             4 fF on every output
derate           0.95 early and 1.05 late on cells and nets, 0.90 and 1.10 on
                 the SRAM arcs
uncertainty      35 ps for setup, 8 ps for hold
reference edge   mean arrival of ``clk`` at the block's registers, and of
                 ``tck`` for the TAP pins
===============  ==============================================================

The driver and load stand for the neighbour's port buffer and about 15 um of
wire. An input budget is the latest arrival at the pin after the reference
edge. An output budget is the time that the neighbour needs from the pin up to
the next reference edge. Every minimum is 0, so an input must not change
before the reference edge, and the neighbour's register may need no hold time
after it.

========================================  ======  ==================  ============================
ports                                     dir     interface           budget
========================================  ======  ==================  ============================
``rast_valid``, ``rast_data``             in      rasterizer          400 ps
``rast_ready``                            out     rasterizer          400 ps
``treq_valid``, ``treq_data``             out     texture request     550 ps
``treq_ready``                            in      texture request     550 ps
``tret_valid``, ``tret_data``             in      texture return      580 ps
``tret_credit``                           out     texture return      580 ps
``srel_ready``, ``srd_valid``,            in      shader              420 ps
``srd_last``, ``srd_addr``
``srel_valid``, ``srel_task``,            out     shader              420 ps
``srd_ready``, ``srd_rvalid``,
``srd_rdata``
``scan_in``, ``scan_out``                 both    scan                30% of the ``clk`` period,
                                                                      3 ns in shift
``test_mode``, ``scan_en``                in      test                400 ps, settled within
                                                                      nine ``clk`` periods
``tms``, ``tdi``                          in      TAP                 2 ns from the falling edge
                                                                      of ``tck``
``tdo``                                   out     TAP                 2 ns
========================================  ======  ==================  ============================

``rst_n`` and ``trst_n`` have no budget against a clock. Inside the block the
paths from ``rst_n`` are bounded at one ``clk`` period and those from
``trst_n`` at half a ``tck`` period, and neither has a hold check.

The TAP budgets count from the mean arrival of ``tck``. Run R21 judged every
budget on its routed database, and all passed.

Power
-----

The block has one supply pair, VDD and VSS. The grid reaches M9, where the
top level's bumps land. Each rail's bumps sit on a 50 um grid, with VSS offset
by 25 um in x and y from VDD, and the combined 25 um pattern is centred on the
block. Every site lies where an M8 and an M9 strap of its own rail cross.

======  ============================  ========================
rail    x (um)                        y (um)
======  ============================  ========================
VDD     44.42, 94.42, 144.42, 194.42  8.78, 58.78, 108.78
VSS     19.42, 69.42, 119.42, 169.42  33.78, 83.78, 133.78
======  ============================  ========================

Each rail has a bump at every combination of its x and y values, twelve in
all. The static IR drop inside the block is limited to 2.4% of the supply at
the sustained workload's power, which is 3% at 1.25 times that power. The IR
figure holds only for these sites, so the GPU bump map must give the block a
bump of each rail at every site, or a denser pattern that leaves no point of
the block farther from a bump of either rail than these sites do. The top
level's share of the drop comes on top of the block's.

In run R21 the static drop was 1.87% on VDD and 1.88% on VSS, with the
rails fed at these sites. Every IR figure rests on the typical-only SRAM
model and 1.5 mW per macro, so it is an estimate.

Credits
-------

The texture unit may send a return only while it holds a credit. It starts
with 8 after reset, the depth of the block's return buffer, and gains one for
each cycle in which ``tret_credit`` is high. The block raises ``tret_credit`` for one cycle as
each return leaves the buffer, dropped returns included. No credit pulses
follow reset, so the texture unit's count must be set to 8 by the same
``rst_n``.

Shader read ready
-----------------

``srd_ready`` is low only from the fall of ``rst_n`` through the third
``clk`` edge after its rise, for one cycle after a shader read loses its bank
group to a return write, and while the memory test holds the banks. It
depends on the reads only through their contention, never on ``srd_last`` or
the state of a slot, and contention alone never holds it low for two cycles
in a row. The exact edges are given in the Shader reads section of the
Interface chapter.

Resets
------

``rst_n`` must also reset, in the same assertion, three pieces of the
neighbours' state for this block:

* the rasterizer's link state, so that the first beat after reset is the
  first beat of a packet;
* the texture unit's port for this block, which drops its outstanding requests
  and sets its return credit count to 8;
* the shader's task state for this block, which expects the next task in slot
  0 and issues no read for a task from before the reset.

The block releases its own reset at the second ``clk`` edge after ``rst_n``
rises. The handshake outputs, ``srd_ready`` among them, are low from the fall
of ``rst_n`` through the third edge after its rise, so the first beat and the
first read are accepted at the fourth edge. The neighbours may release their
resets earlier or later, since the block sends nothing that depends on them.
A return offered through the second edge after the rise is ignored and gives
no credit back, and one at the third edge is taken.

``trst_n`` resets only the TAP. It must be low at power-up. Later, five
``tck`` cycles with ``tms`` high also reset the TAP.

Test
----

Scan uses ``test_mode``, ``scan_en``, ``scan_in[15:0]`` and
``scan_out[15:0]``. The 16 chains hold 602 or 603 flops each (run R21). Capture
is launch-off-capture at the functional clock, with ``scan_en`` low for the
at-speed pulses. The chain order and lockup latch locations, traced from the
routed database, are in the hand-off package that ``make handoff`` builds.

The memory test is run through the TAP. Its IDCODE is 32'h1A5C5001, and the
four copies in the GPU return the same IDCODE. Bit 0 is fixed at 1 and the
other fields are parameters of ``tps``.

=======================  =========  ========  ====================================
parameter                bits       default   field
=======================  =========  ========  ====================================
``IDCODE_VERSION``       [31:28]    4'd1      version, the count of metal respins,
                                              1 for this release
``IDCODE_PART``          [27:12]    16'hA5C5  part number, a placeholder
``IDCODE_MANUFACTURER``  [11:1]     11'h000   manufacturer, a placeholder and not
                                              a JEP106 code
=======================  =========  ========  ====================================

The GPU owner supplies the part number and the manufacturer code through
``IDCODE_PART`` and ``IDCODE_MANUFACTURER``. The netlist and layout of this
release are built with the defaults, so other values take effect only in a
block synthesized with them. The register map and the test sequence are in the
TAP register map chapter.

The tester must keep to the following timing, on which the test-mode
constraints rest.

=============================  ================================================
item                           tester timing
=============================  ================================================
``clk`` in shift               period of 10 ns or more (100 MHz at most)
``scan_in``, ``scan_out``      3 ns each way from the mean ``clk`` arrival
``scan_en``, ``test_mode``     changed only between shift and capture
                               (``test_mode`` also on entering and leaving
                               test), at least 10 ns before the next rising
                               edge of ``clk``, and held steady within each
``rst_n`` with ``test_mode``   changed only while ``clk`` is low, at least
                               1.111 ns before its next rising edge
``tck``                        period of 20 ns or more (50 MHz at most)
``tms``, ``tdi``               driven on the falling edge of ``tck``, at most
                               2 ns of board delay
``tdo``                        sampled on the rising edge of ``tck``, at most
                               2 ns of board delay
``trst_n``                     asynchronous, low at power-up
TEST_MODE mask                 written in an update before the one that sets
                               start
=============================  ================================================

The sign-off modes hold ``test_mode`` and ``scan_en`` constant (both 1 in
shift, 1 and 0 in capture, both 0 in the functional, memory test and TAP
modes), so no sign-off mode times a path from them. The implementation
constraints leave them free and give their paths nine ``clk`` periods for
setup, which is the one 10 ns shift cycle that the tester allows them to
settle. In test mode ``rst_n`` drives the core reset directly, without the
synchronizer, so its one-period bound applies to every flop. ``tdo`` changes
on the falling edge of ``tck``, which leaves half a period less the board
delay to reach the tester. The clock crossings pass two-flop synchronizers
and are bounded at one ``clk`` period. The mask crosses without one, so it
must be written in an earlier update than start.

Spare cells and metal-only changes
----------------------------------

From release 1.1 the block carries 45 clusters of 16 spare cells (720 cells,
listed in the hand-off's ``spare_cells.txt`` with master, location,
orientation, cluster and state). They are fixed and ``dont_touch``; a top
level must not remove, resize or move them, nor buffer their tie nets. The
90 spare flops are clock sinks of ``clk`` and are in the block's clock
figures. A logic fix after tape-out is made with ``make metal-eco`` on the
block's routed database, and ``flow/check_metal_only.sh`` shows that only
the metal layers changed, so the block's base layers stay those of the
masks. Release 1.2 is run R21's database, and the figures above are its.

Rerouting in a metal change can move the reference edge of the port budgets
by a few picoseconds (3.4 ps in the IDCODE trial on R18). In R21 the least
hold slack at FF is +5.3 ps, on an internal scan path, so every input keeps
at least that; a metal change should put spare buffers in front of any input
that comes out under the step, as the IDCODE trial's edit list does.
