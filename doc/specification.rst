Specification
=============

``tps`` is the non-dependent texture prefetch scheduler of one shader core.
The GPU has four, one per core. Before a task's shader starts, the block
evaluates the texture coordinates that depend only on interpolated varyings,
sends those samples to the texture unit, and holds the filtered results until
the shader has read them. It is built in ASAP7 at 900 MHz (period 1.111 ns)
as one flat level with eleven ``fakeram_256x64`` SRAMs and about 50,000
standard cells.

What is seen at the ports is given in the interface chapter, and the TAP
registers in the TAP register map chapter. This chapter gives the structure
behind them, the floorplan, the clocking and the budgets from which the
constraints and the flow are derived.

Data flow
---------

Data flows west to east. Quads and coefficients enter from the rasterizer on
the west edge. Requests leave to the texture unit on the west half of the north
edge, returns come back on its east half into the result banks, and the shader
reads the banks on the east edge.

=================  ===================  ===============================================  =======
unit               module               function                                         planned
                                                                                         cells
=================  ===================  ===============================================  =======
ingress            ``tps_ingress``      link register, skid, packet decode, one          3,000
                                        in-order queue of eight beats
coefficient store  ``tps_coef_store``   SRAMs A, B and C, word {v, u}, index             1,000
                                        {primitive, stage}
iterator           ``tps_iterator``     admission, loop over quads and stages,           2,000
                                        coefficient read, pixel offsets, dispatch
plane lane         ``tps_plane_lane``   rnd(rnd(A·dx + B·dy) + C), four stages,          3,500
                                        ``LANES`` instances                              each
request issue      ``tps_req_issue``    result collection, 288-bit request,              4,000
                                        buffer
tag table          ``tps_tag_table``    64 entries {valid, slot, quad, stage}            3,000
writeback          ``tps_writeback``    272-bit return register, 8-entry return          4,500
                                        buffer, credits, tag lookup, steering
task table         ``tps_task_table``   32 slots, admission in order, one-cycle          3,000
                                        return count, release queue, free
bank array         ``tps_bank_array``   8 SRAMs, bank mapping, write/read                2,500
                                        arbitration
shader read        ``tps_shader_read``  read address register, bank read,                1,500
                                        256-bit output register
memory BIST        ``tps_mbist``        March C- controller, idle interlock, error       1,000
                                        flag
TAP                ``tps_tap``          IEEE 1149.1 controller and data registers        500
wrappers           ``tps_sram``,        SRAM with BIST mux and comparator (11),          2,500
                   ``tps_clock_gate``,  ICG, two-flop synchronizer, reset
                   ``tps_sync``,        synchronizer
                   ``tps_reset_sync``
=================  ===================  ===============================================  =======

The table's sum at four lanes was about 42,000 cells before scan, clock tree
and repair. The first synthesis gave 54,087 cells at four lanes and 43,056 at
two, so ``LANES`` is 4, the count nearer 50,000. Each lane came out at about
5,500 cells, because it holds two rounded additions with near and far paths,
and 54,000 cells is the planned size from the first synthesis on. Scan, the
clock tree and repair add 10 to 20% to it.

Ingress
~~~~~~~

The link is registered at the west edge. A two-entry skid lets
``rast_ready`` come from a register while the link runs at one beat per cycle.
Beats enter one queue in link order. A coefficient packet takes two queue
entries and is written when both are present.

A coefficient write at the head uses any cycle in which the iterator does not
read the coefficient SRAMs. It waits while its index equals {primitive,
stage} of a stage that the quad in the iterator has still to read, because
that quad must see the plane that preceded the write in link order. Later
quads see the new plane.

A configuration packet at the head waits until the iterator, the lanes and
the request buffer hold no earlier quad, and then takes effect. A
configuration therefore never changes a quad that has left the queue.

Iterator and lanes
~~~~~~~~~~~~~~~~~~

A task is up to four quads with one to four stages. The first quad of a task
waits for admission. The task table admits tasks strictly in order, so task
n of the run since reset always lands in slot n mod 32. The iterator keeps
the stage count and descriptors in force at a task's first quad for all its
quads.

For each quad and stage the iterator reads A, B and C in one cycle and hands
the lanes eight evaluations: u of the four pixels, then v. At four lanes that
is one quad-stage every two cycles, which leaves every other cycle of the
coefficient SRAMs free for writes. At two lanes it is one every four cycles.
dx and dy are 2·qx + p[0] and 2·qy + p[1].

A quad-stage is dispatched only with a free tag, room in the request buffer
for its result, and an admitted slot. The tag is allocated and the tag table
written at dispatch, so the lane pipeline never stalls. The dispatch of the
last stage of the last quad closes the slot.

The lane computes rnd(rnd(A·dx + B·dy) + C) in four stages: unpack and
products with exponent compare, alignment and exact inner sum, normalization
and rounding of the inner sum with alignment against C, and the final add,
normalization, rounding and packing. The products of a 24-bit significand and
a 5-bit offset are exact. The inner sum of two exact products is rounded once,
which a narrow adder with a sticky bit does correctly because the two terms
either overlap or the smaller one falls entirely below the rounding point.

Tags, returns and the count loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tag table holds 64 entries {valid, slot, quad, stage}. A tag is valid
from its allocation at dispatch until the bank write of its return, and a
sent bit marks it outstanding from its request's transfer until its return is
taken. 64 tags keep the full rate at four lanes up to a texture latency of
114 cycles from a request's transfer to its return, because each tag is also
held 14 cycles inside the block.

Returns are registered at the north edge and enter an eight-entry buffer. The
tag is looked up as a return enters the buffer, and a hit clears the sent
bit, so a later copy of the return misses until a new request with its tag
transfers. A return whose tag is not
outstanding is dropped there, its credit is given back and the error flag is
set. The head of the buffer writes its four words into the four banks of its
group, and in the same cycle the task table adds one to the slot's return
count and compares the new count with the slot's issued count. A slot that is
closed and whose count matches is complete, and enters the release queue in
the next cycle. The increment, the compare and the bank write share one
cycle because a second return for the same slot may follow in the next cycle,
and a pipelined count would need a bypass that the compare would then have to
include anyway.

The release queue offers completed slots on ``srel`` in completion order. A
read flagged last frees a slot that is released and not yet freed.

Result banks
~~~~~~~~~~~~

Word {slot, quad, stage, pixel} lies in bank 4·g + pixel at row {slot, quad,
stage[1]}, with group g = slot[0] ^ quad[0] ^ stage[0]. The four words of a
return and of a read therefore lie in the four banks of one group. A return
write and a shader read contend only when their groups match, and the side
that lost the previous contention wins. Each waits at most one cycle, which
bounds both the return buffer's drain and the read latency.

Shader read
~~~~~~~~~~~

The read address is registered at the east edge, with a two-entry skid behind
``srd_ready``. The read path is: input register (edge 0), arbitration and
SRAM access (edge 1), group select and register beside the banks (edge 2),
output register beside the east edge (edge 3). Data therefore appear three
cycles after acceptance without contention, within the requirement of four.
A lost contention adds one cycle to that read and to the read behind it, so
sustained contention gives at most five.

The task table has no stage count. A slot counts the requests issued for it
at dispatch and the returns written, and it is complete when it is closed and
the two counts are equal, which is the same as quads times stages because
every dispatched quad-stage is one request.

Memories
--------

All eleven macros are ``fakeram_256x64``: single port, 256 words of 64 bits,
16.72 x 42.0 um, every signal pin on M4 along the west long edge (R0),
obstructions on M1 to M4 and supplies on M4. Its Liberty is typical only
(clock to output 218 ps, setup and hold 50 ps), so its timing carries a 10%
derate and every figure that rests on it is an estimate. The platform's
behavioural model ORs writes into the array, so the testbench uses the
project's own model.

Each macro sits in a ``tps_sram`` wrapper that contains the functional and
BIST input multiplexer and the BIST comparator with its sticky fail flag and
first failing address.

=======  =========================  ========
number   instance                   contents
=======  =========================  ========
0        ``u_coef_store.u_coef_a``  A {v, u}
1        ``u_coef_store.u_coef_b``  B {v, u}
2        ``u_coef_store.u_coef_c``  C {v, u}
3 to 10  ``u_bank_array.u_bank0``   result
         to ``u_bank7``             banks
=======  =========================  ========

Clocks, resets and modes
------------------------

=======  =======  =============================  =======================
clock    port     period                         relation
=======  =======  =============================  =======================
``clk``  ``clk``  1.111 ns, 10 ns in scan shift  core
``tck``  ``tck``  20 ns                          asynchronous to ``clk``
=======  =======  =============================  =======================

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer. Every other register in the ``clk`` domain has a synchronous
reset or none, because no ASAP7 scan flop has an asynchronous reset. The
handshake outputs are ANDed with the synchronizer's output, so they fall with
``rst_n``. In ``test_mode`` the synchronizer is bypassed.

The crossings are few and named:

* BIST start crosses alone from ``tck`` to ``clk`` on a two-flop
  synchronizer. The macro mask is sampled by ``clk`` only at the synchronized
  rising edge of start, and was written in an earlier update.
* BIST done, aborted, busy and the error flag cross into ``tck`` on two-flop
  synchronizers. The per-macro results are captured by the TAP only after
  done has been seen, when they are static.
* ``rst_n`` enters through the reset synchronizer. ``trst_n`` resets the
  TAP asynchronously.

=======  =============  ===========  ========  ===============================================
mode     ``test_mode``  ``scan_en``  ``clk``   what it times
=======  =============  ===========  ========  ===============================================
func     0              0            1.111 ns  functional paths
shift    1              1            10 ns     scan chains and lockup latches
capture  1              0            1.111 ns  at-speed capture through functional paths
mbist    0              0            1.111 ns  BIST controller and SRAM wrapper paths
tap      0              0            1.111 ns  TAP registers, result capture and the crossings
=======  =============  ===========  ========  ===============================================

Setup is timed at SS (0.63 V, 100 C) with maximum RC, hold at FF with
minimum RC and at SS. Derates are 5% early and late on cells and nets, and
10% on the SRAMs. Uncertainty is 35 ps for setup and 8 ps for hold.

Budgets
-------

==========  ==============================================================
item        budget
==========  ==============================================================
core cycle  1,111 ps less 35 ps of uncertainty and about 5% of OCV leaves
            about 1,020 ps of clock to output, logic and setup a stage
SRAM read   218 ps clock to output, 240 ps with the derate, then one bank
            select and a register in the same cycle
ports       input budgets of 400 to 580 ps and output budgets of 420 to
            550 ps leave 500 to 690 ps inside the block, enough only for a
            register at the edge
clock       insertion at most 350 ps from the pin: 202 ps to the region
            taps, 128 ps below them, 20 ps in reserve; skew at most 80 ps;
            port registers within 5% of the period of the mean arrival
threshold   SLVT at most 25% of cells; LVT for flops and clock buffers
IR drop     3% at 1.25 times the sustained full-rate power, so 2.4% at the
            workload's own power, on each rail
scan        16 chains of equal length within one flop
==========  ==============================================================

Port budgets count from the mean clock arrival at the registers, because the
tree's insertion delay is balanced against the texture unit's. Each input,
the clocks included, is driven by an LVT BUFx4, and each output carries 4 fF,
which stand for the neighbour's port buffer and about 15 um of wire. The
handshake outputs take the budget of their link: ``rast_ready`` 400 ps,
``treq_ready`` 550 ps as an input, ``tret_credit`` 580 ps. The TAP pins get
2 ns each way against ``tck``, with ``tms`` and ``tdi`` launched on its falling
edge. The scan ports get 30% of the ``clk`` period each way, 3 ns in shift.

Floorplan
---------

The outline is a 3:2 rectangle with its long edge north. The core is sized for
54% utilization of the synthesized netlist with its flops counted at scan-flop
size, plus the macros. The planning estimate of 7,000 um2 of cells and
7,725 um2 of macros gives a core of about 27,300 um2, 202 x 135 um. The sizes
actually used are those of the floorplan run record.

* The eight banks stand in the east half as two rows of four. Each row is two
  facing pairs, one macro of each pair mirrored so that the pin edges face a
  shared channel of about 10 um, so no pin edge faces a die edge.
* A band of about 18 um above the bank block holds the return register,
  buffer and steering, and a band of about 14 um between the block and the
  east edge holds the read output register and the release logic.
* The coefficient SRAMs stand on the south edge in the west half, as a facing
  pair and a single macro, below the lanes.
* The lanes fill the centre-west, request issue lies along the west half of the
  north edge, and the tag and task tables lie between request issue and
  writeback. Ingress lies along the west edge. The BIST controller sits between
  the two macro groups and the TAP by the test pins.
* Macros sit on the manufacturing grid, flush with the core edge where they
  touch it, with halos so that no standard-cell row under 14 um is left beside
  a macro.

The clock pin is at the southwest corner, where the GPU's clock spine drops.
The test ports are on the south edge.

Clock tree
----------

The north-east port registers lie 337 um of Manhattan distance from the clock
pin whatever the tree looks like, so the insertion budget is set by path
length. The clock sinks are clustered into eight regions, weighted by their
flops. A trunk of SLVT ``BUFx24`` buffers under a double-spacing rule at
the minimum width runs on M6 and M7 from the pin to a hub amid the region
centres. At the hub one branch driver for each region drives its own wire to
the region buffer, so that no driver carries a star of long wires and a
branch can be delayed without loading the others. Trunk segments are at most
150 um long: on M6 and M7 a buffer costs more than the wire it drives over
that length. A double-width wire would break the rule that a wire in a
layer's non-preferred direction may not be an even multiple of the minimum
width. The trunk is the only net that global routing
treats as a clock, because the router puts clock nets on the lowest layers of
their range and would otherwise take the trunk down to M4 and M5.

A region buffer drives the region's clock gates and the tap buffers of its
free flops, so that gated and free flops pass the same number of stages.
Below every gate and tap there is a single level of ``BUFx12f`` leaf buffers,
each for at most 24 clock pins within 36 um, and no leaf cluster's box may
overlap a macro. A tap buffer serves at most five leaves within 40 um. Each
SRAM clock pin has a leaf buffer of its own on the nearest region net. The
lower row of banks has its clock pins in the gap between the two rows, where
no cell stands, so their buffers stand up to 30 um away and their wires run
on the lower layers.

The test clock has the tree builder's tree. The builder stops at the inverter
through which synthesis clocks the falling-edge TAP registers, so that
inverter is sized to ``INVx8`` and drives their clock pins as a leaf buffer
does. The clock slew at every clock pin is at most 60 ps at TT.

The budget of the latest path at SS is the following.

==========================  ========  ==========================================
stage                       budget    contents
==========================  ========  ==========================================
pin and root buffer         40 ps     port wire and the root buffer
trunk to the split          57 ps     spine buffers and the wire to the hub
split to the region buffer  95 ps     branch driver, branch wire, region buffer
region net                  10 ps     region buffer to the gate or tap
gate and leaf               128 ps    clock gate or tap buffer, leaf buffer and
                                      their wires
pads                        0 ps      balance buffers on the latest path
reserve                     20 ps
total                       350 ps
==========================  ========  ==========================================

The first four stages are the 202 ps from pin to region tap, 0.60 ps/um
over the longest route, and the next two the 128 ps below the tap. The
first plan gave 230 ps above the taps and 100 ps below them. In release 1.0
the gate stage of the latest path took 74.8 ps against 50 ps, although each
gate is already sized by its load and takes its largest size (``ICGx5``)
above six leaves. Its output wire has to reach leaf buffers spread over its
whole subtree, because a subtree's flops are placed by their logic and not
by their gate. The trunk and the region nets came in under their plan (0.57
ps/um against 0.68), so 28 ps moved from the stages above the taps to the
stages below them, and the reserve stays 20 ps.

The gate and the leaf below it are one budget. Which subtree holds the
latest sink changes from run to run, and along it the gate's wire and the
leaf's wire share out the distance from the gate to the flops by that
subtree's shape: the latest path read 74.8 ps of gate and 48.2 ps of leaf
in R16, and 84.8 ps and 41.0 ps in R17, 123.0 ps and 125.8 ps in all. Split
into a gate budget and a leaf budget, 128 ps held neither run's pair (the
gate needs 84.8 ps and the leaf 48.2 ps, 133 ps together). The cause, a
gate wire that spans its subtree, is not removed: gates stay sized by their
load, and the flops stay placed by their logic. The clock report prints each stage's measured delay for the latest
path at SS and FF, and the delay and ps/um of every trunk segment.

The tree is balanced on parasitics from global routing, because the trunk and
the leaves run on different layers. The latest leaf sets the target and is
never padded. An early region is first delayed by buffers placed after its
own branch driver, then every leaf that still lies more than 40 ps below the
target is padded at its input toward 20 ps below it, never past that, so that
a padded leaf cannot become the latest. Skew is judged on the mean of the
early and late arrivals and insertion on the late arrival.

Clock gates are explicit ``tps_clock_gate`` instances on register groups of
16 bits or more with a common enable (queue and buffer entries, lane stages,
output registers). Their test enable is ``scan_en``. A gate whose registers
spread over several tiles of a four-by-three grid of the core is copied for
each tile that holds 24 or more of them, before scan stitching, so that no
subtree spans the die. The copies share the gate's enable and are
equivalent to it.

Power grid
----------

Supplies are VDD and VSS. Cells use M1 rails with M2 followpins. Straps run on
M5 (vertical, also across the macros to their M4 supply pins), M6
(horizontal) and M7 (vertical), sparse enough to leave M5 to M7 for signals.
M8 (horizontal) and M9 (vertical) carry power from bumps on a 50 um grid,
with the VSS bumps offset by 25 um in x and y from VDD. The block does not
know where the GPU's bump map falls on it, so the sites are set by a rule
that treats every edge alike: the two rails together form a 25 um pattern,
and that pattern is centred on the block in x and in y. With the die of
213.84 x 142.56 um this gives the following sites, counted from the
south-west die corner.

====  =================================  =======================
rail  x (um)                             y (um)
====  =================================  =======================
VDD   44.42, 94.42, 144.42, 194.42       8.78, 58.78, 108.78
VSS   19.42, 69.42, 119.42, 169.42       33.78, 83.78, 133.78
====  =================================  =======================

Each rail has twelve bumps. VDD's nearest bumps lie 44.42 um from the west
edge, 19.42 um from the east edge, 8.78 um from the south edge and 33.78 um
from the north edge, and VSS mirrors this. The M8 and M9 straps of each rail
pass over its sites, and the IR analysis feeds each rail on its M9 strap at
three points over the 12 um under each site. The IR figure holds for these
sites only. Each SRAM counts 1.5 mW (an estimate).

M5 straps stand every 5.4 um, so that a rail segment that ends at a macro's
halo reaches a via stack within a few um. The macro grid has no halo of its
own, because the core grid leaves out the via stacks of any rail on a macro
grid's edge. Signals use M2 to M7.

Test
----

Every flop in the ``clk`` domain except the reset synchronizer becomes a scan
flop and joins one of 16 chains of equal length within one flop, stitched
in placement order after global placement. A chain visits the clock-gate
subtrees one after another in placement order and each subtree's flops in
placement order, so it enters each subtree once, and a lockup latch stands
wherever it passes from one subtree to another or between clocks. The latch
takes the clock of the subtree that the chain leaves and is placed beside
that subtree's last flop, so that it joins the subtree's leaf clusters. The reset
synchronizer flops and every ``tck`` flop stay off the chains, because they
are reset asynchronously and ASAP7 has no scan flop with an asynchronous
reset. The TAP is tested through its own instructions.

The memory test is described in the TAP register map chapter.

Spare cells
-----------

The block carries 45 clusters of spare cells, so that a logic fix found
after the masks are made can be wired in the metal layers alone. Each cluster
holds the same 16 LVT cells.

===============  =====  ======================================================
cell             count  typical use in a fix
===============  =====  ======================================================
``INVx1``        2      a polarity, or an inverted enable
``NAND2x1``      2      a two-input term of a condition
``NOR2x1``       2      a two-input term of a condition
``AO21x1``       1      an added term in a sum of products
``AO22x1``       1      a two-way select, as a mux of two data bits
``OA21x2``       1      a condition that gates an existing term
``OA22x2``       1      a select with inverted sense, or a gated pair
``BUFx2``        1      a repeater for a long fix wire
``BUFx4``        1      a repeater for a fix wire with several loads
``DFFHQNx1``     1      an added register without reset (a pipeline or
                        state bit)
``DFFASRHQNx1``  1      an added register with an asynchronous clear, like
                        the TAP's registers
``TIELOx1``      1      the cluster's low tie net
``TIEHIx1``      1      the cluster's high tie net
===============  =====  ======================================================

The mix follows the fixes that this block is most likely to need: a missing
term in an interlock or an enable, a wrong constant (an IDCODE field or a
reset value), and an added state or pipeline bit. The AND-OR and OR-AND
gates make a mux or a gated term in one cell. A register with a synchronous
reset, which every ``clk`` register uses, is built from the plain flop and
a NOR2 or AO gate.

Clusters stand on a grid of 21.6 um over the core, 10 sites across and 6
high. A site that falls on a macro or its halo moves to the nearest row when
one lies within half the pitch (10.8 um), and is dropped otherwise, which
leaves 45 of the 60 sites. Each cell of a cluster goes to the free site
nearest its cluster's site, so a cluster forms a small group over a few
rows. The farthest point of any standard-cell row then lies 22 um from a
cluster, and the floorplan check holds it to 24 um. An ECO's wire to a
spare is so kept shorter than the 36 um that a leaf clock buffer reaches, so
a spare flop joined to the nearest leaf net stays within the reach for which
the tree was built. The 720 cells take 82.7 um2, 1.3% of the 56,701 cells
of release 1.0, and raise the utilization at the floorplan from 53.4% to
53.7%. The outline is set before they are added, from the synthesized
netlist alone, and stays 213.84 x 142.56 um.

The spares are placed by the floorplan stage, after the taps and the tie
cells of the logic, as fixed and ``dont_touch`` instances, so that
placement, every repair, the clock tree, routing, both ECO rounds and fill
leave them where they are. Every input is tied to its cluster's tie cells
over routed nets (``spare_NN_low`` and ``spare_NN_high``), so an ECO frees a
pin by cutting its tie wire in metal. Outputs are open. The flops' clear and
set pins are tied high, and their clocks are on ``clk``, because a register
without a clock fails the timer's setup check in every mode. The clock tree
therefore balances the 90 spare flops like any other sink, on the nearest
leaf net, which costs 90 clock pins among the tree's 9,841 sinks and their
share of the clock power. A spare flop put to use needs no new clock wire,
and one that must move to ``tck`` is cut from its leaf in metal. Spare
flops stay off the scan chains, because a chain through an unused flop would
shift through a register that the functional logic never reads, and the
chains keep their lengths of 602 and 603 flops. A spare flop that an ECO puts
to use is therefore not scanned. The hand-off package lists every spare
cell with its master, location, cluster and state.

Metal-only changes
------------------

A fix after the masks are made is written as a list of edits and applied to
the routed database by the metal-only stage (``make metal-eco``, in
``flow/metal_eco.tcl``). The list names pins and nets: ``spare L F`` takes a
free spare of function F under the label L, ``connect I/P T`` joins pin P of
instance I (or of a label) to the net T or to the net on another pin,
``disconnect I/P`` cuts a pin from its net, and ``net N`` makes a new net.
An edit list was chosen over a netlist difference because a fix in metal is
a few cuts and joins at named pins: the list reads like the fix itself, it
names the existing cells by their netlist names and the spares only by
function, and it needs no second netlist whose numbered nets and buffers
differ from the routed database's at every point that repair touched. The
synthesized net numbers change from one build to the next, so an edit
reaches such a net through a pin on it.

Each label takes the free spare of its function nearest the centroid of the
cells that its edits join it to, so a fix stays within a cluster's reach of
the logic it changes. A spare is free while every input is on its cluster's
tie nets and its output is open. A spare input leaves its tie net when it is
connected, and any other pin must be disconnected before it is connected
again, so no edit replaces a driver by accident. The stage lifts
``dont_touch`` on the pins and nets that it edits and sets it again, destroys
the wires of the touched nets alone, routes them again by an incremental
global route and a detailed route, and stops on any routing violation. No
cell is added, removed, resized or moved, and the placement is checked
unchanged before the database, its DEF, netlist, SPEF and GDS are written.

A result is metal-only when it holds the same instances, masters, locations
and orientations as its base, and its GDS is unchanged on every base layer.
For ASAP7 the base layers are those that the masks below the first metal
make: the well (1), fin (2), gate (7), gate cut (10), active (11), the N and
P selects (12, 13), SDT (88), the threshold-voltage layers (97, 98, 110) and
the SRAM marker (99), and in the middle of line the gate and source-drain
contacts LIG (16) and LISD (17) and the via V0 (18, with its label layer 29),
which joins them to M1. These carry the transistors and their local wiring,
so a change on any of them is a new base. The cell outlines (100) and the
die area (235) are checked with them, since they follow the placement. M1
to M9 and V1 to V9 are the metal layers that a respin may redraw, but the
shapes inside each standard cell, its own M1 pins and rails among them,
belong to the cell and so to the base: the check compares every cell of the
file on every layer, and the placed cells' own M1, M2 and V1 shapes flat
over the block, apart from the wiring of the top cell and its vias.

``flow/check_metal_only.sh`` makes both comparisons, on the databases and on
the GDS, and fails unless each part runs to its summary line with no failed
item. ``tests/metal_only/run.sh`` makes two results that no metal-only
change may give, one with a spare inverter moved by one site and one with a
new inverter placed beside it, and passes only if the check fails on both.

Verification
------------

The testbench is self-checking and written from the interface chapter. Its
environment models the rasterizer, the texture unit and the shader, and its
scoreboard predicts every request, release and read. It has a reference of the
lane arithmetic of its own, with exact wide fixed-point sums.

==========================  ===========================================================
run                         purpose
==========================  ===========================================================
``test=workload``           sustained full rate, throughput figure and power activity
``test=random``, two seeds  random traffic with stalls on every handshake
``test=contention``         return writes against shader reads on one bank group
``test=full``               all tags outstanding, all slots held
``test=reset``              each reset alone in mid-traffic, access in the first cycle
``test=tap``                TAP instructions, and a memory test started with ``tck``
                            stopped low after Update-DR (also ``test=tap_update_edge``)
``test=bist``               memory test pass, start during traffic, reset during a test,
                            hold on time under shader reads and stray returns (also
                            ``test=bist_busy_ports``)
``test=bist_fail``          every macro with a stuck bit, failures reported under each mask
``test=order``              configuration, coefficient, release and free ordering cases,
                            a return sent twice, also behind bank contention (also
                            ``test=return_repeat``)
``test=smallprims``         one-quad primitives at their reduced rate
==========================  ===========================================================

The lane is also checked alone against the Python reference model
(``model/lane.py``) on random and corner-case vectors. The tag, credit and
task protocol and the pipeline that updates it are model-checked in Murphi
(the protocol models chapter).

RTL freeze
----------

The RTL is frozen at commit a9f48db, the RTL of the first routed runs. A
later change to ``rtl/`` needs a reason from a report, a review finding or a
failing test, given in its commit message and in a run record. The changes
since are these:

=======  ==================================================  ==================
release  change                                              failing bench run
=======  ==================================================  ==================
1.1      IDCODE version, part number and manufacturer as     (none, finding F1
         parameters of ``tps``, values unchanged, the TAP's  of the release 1.0
         synthesized netlist the same                        review)
1.2      TEST_MODE and the instruction register loaded on    ``tap_update_edge``
         the falling edge of ``tck``
1.2      the memory test's idle condition leaves out shader  ``bist_busy_ports``
         reads and stray returns
1.2      a tag stops being outstanding when its return is    ``return_repeat``
         taken, so a repeated return is a stray
=======  ==================================================  ==================

Release
-------

Release 1.2 is the database that ``make signoff`` built in run R21, at
commit b6e3d88, with the three RTL mends above and the sized ``tck``
inverter. Release 1.1 is the database of run R18, at commit e725f1c, with
the spare cells and the metal-only ECO stage. Release 1.0 is the database
of run R16, at commit 7be5699. For each, the sign-off
command gave SIGNOFF PASS, every own check passed on the same database,
``signoff run --release`` passed on the same build, and the hand-off
package was built from it.
