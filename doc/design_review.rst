Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second reading of the
plan added the cases marked S. Each finding below held for the plan, was fixed
there, and has a test or run that covers it.

===  ========  ==============================================  ================================================  ============================================
id   severity  failing case                                    fix                                               test or run
===  ========  ==============================================  ================================================  ============================================
R1   high      A configuration decoded straight into           Configurations pass through the ingress queue.    bench ``test=order`` (stage count and
               registers changed quads of the previous draw    A task keeps the stage count and descriptors      descriptors change with quads queued)
               still queued, so a task issued the wrong        of its first quad.
               number of requests.
R2   high      A coefficient write used a free SRAM cycle      A write waits while its index matches a stage     bench ``test=order``, pipeline model
               while the quad ahead still had to read that     that the quad in the iterator still reads.
               index, so the quad used the new plane.
R3   medium    Holding the write until the older quad had      A write may use any free SRAM cycle unless its    bench ``test=workload`` throughput figure
               read every stage cost a cycle a primitive       index conflicts as in R2.
               (444 instead of 500 requests a kilocycle).
R4   medium    A task counted only the quads issued so far,    A slot closes at the dispatch of the last         bench ``test=order`` (link pause inside a
               so a link pause inside the task released it     stage of its last quad; release needs closed      task with fast returns), message model
               early and later returns landed in the next      and a complete count.
               task's slot.
R5   high      After ``rst_n`` alone, registered ready,        Handshake outputs are gated by the                bench ``test=reset``, message model
               valid and credit outputs stayed high for a      asynchronously asserted reset. The texture
               cycle, transfers completed into logic in        unit's port is reset by the same ``rst_n``.
               reset, and stale returns matched reused tags.   Tags have valid bits; a stray return is
                                                               dropped with its credit returned.
R6   high      BIST started by the TAP during traffic took     A start waits for idle and no new task begins     bench ``test=bist``
               the macros while ingress still accepted, and    meanwhile. It acts once on its rising edge,
               a later ``rst_n`` started a second run.         and the TAP clears start when done is seen.
R7   medium    Start and configuration bits written in one     Start crosses alone. The mask is written in an    the ``crossings`` check, bench ``test=bist``
               update crossed on separate synchronizers, so    earlier update and sampled at the
               the run could use an old mask.                  synchronized start.
R8   medium    A second last read of a slot already freed      A last read frees only a released, not yet        bench ``test=order``
               and re-admitted freed it again.                 freed slot.
R9   high      A trunk that spent most of 350 ps reaching the  The trunk runs on to region taps: 230 ps to       first clock tree run, insertion and skew
               centre left 115 ps for the 168 um beyond it.    the taps, 100 ps below, 20 ps reserve.            script
R10  medium    Choosing the lane count nearest 50,000 cells    ``LANES`` is 2 or 4.                              first synthesis record
               could pick 8 lanes, which needs every bank in
               every cycle.
R11  medium    A one-quad primitive needs 1 + 2S link beats    The full rate is stated for primitives of two     bench ``test=smallprims``
               in 2S iterator cycles, so it runs at            or more quads, and the reduced rate for one.
               2S/(2S + 1) of full rate.
R12  medium    One clock gate per entry with placement-order   Chains visit each clock-gate subtree once, so     chain report from the routed database
               stitching needed about 3,500 lockup latches.    about one latch per subtree.
S1   high      With any free slot reused, the shader could     Slots are assigned in admission order modulo      bench ``test=order`` (slots freed out of
               not tell which task a released slot held.       32, and admission waits for that slot.            order)
S2   high      A configuration at the queue head changed a     A configuration waits until every earlier         bench ``test=order``, pipeline model
               quad that had already left the queue.           quad's requests are issued.
S3   high      Credit pulses sent after reset were lost when   The texture unit's count resets to 8, and a       bench ``test=reset``, message model
               the texture unit left reset a cycle later.      pulse is sent only when a buffer entry frees.
S4   medium    After ``rst_n`` alone the rasterizer resumed    The rasterizer's link and the shader's task       bench ``test=reset``, message model
               mid-packet and the shader read an old task's    state for this block are reset by the same
               slot.                                           ``rst_n`` (integration rule).
S5   high      One rounding of A·dx + B·dy + C needs an        Two roundings: the exact inner sum rounded,       lane unit test against ``model/lane.py``,
               adder of over 280 bits; narrow hardware         then C added and rounded.                         bench lane reference
               returned 0 for 2^100 - 2^100 + 1.
S6   high      ``rst_n`` during BIST restarted the test or     The start synchronizer and edge register are      bench ``test=bist``
               left the tester waiting for done.               not reset by ``rst_n``; a reset during a test
                                                               sets done and aborted.
===  ========  ==============================================  ================================================  ============================================

Findings of the first full passes
---------------------------------

The first two passes to GDS (runs R07 and R09) were read stage by stage
against the limits. Each finding below was fixed in the flow and is covered
by the check or run named in the last column.

===  ========  ==============================================  ================================================  ============================================
id   severity  failing case                                    fix                                               test or run
===  ========  ==============================================  ================================================  ============================================
C1   medium    The clock report gave only the insertion, so    The specification's clock tree section gives a    clock report (``make clock-report``), every
               a run could not show which stage was over.      budget for each stage of the latest path, and     run from R10 on
                                                               the report prints each stage's delay at SS and
                                                               FF.
C2   high      One hub buffer drove all eight branches as a    One driver for each branch at the hub, and the    clock report trunk segments, R10 and the
               star of 466 um, and the router put the trunk    trunk routed as the only clock net on M6 and      routed runs after it
               on M4 and M5 at single width (0.78 ps/um).      M7.
C3   medium    Two or three buffer levels below each gate      One leaf level below every gate and tap.          clock report stages, R10
               took about 100 ps.
C4   high      Pads hung on the hub's star and region nets     Pads only after an early region's own branch      clock report insertion and skew at SS and FF
               delayed every region, and skew rose from R07    driver and on single leaves, never past 20 ps
               to R09 on an identical tree.                    below the latest leaf. The trunk now routes on
                                                               M6 and M7, where the M8 mesh above it is the
                                                               same for every branch.
C5   high      A leaf buffer legalized to an SRAM's corner     Leaf clusters are built by the stage, at most     sign-off clocks check (clock slew at TT)
               drove flops 40 um away, 100 ps clock slew at    24 pins within 36 um, and no cluster's box may
               TT.                                             overlap a macro.
P1   high      Rails on the edge of a macro grid's halo had    The macro grid has no halo, and M5 straps stand   sign-off ir check on the routed database
               no via stacks, so a row fed from its far ends   every 5.4 um. The M5 to M7 straps already
               dropped 33 mV on VSS, and rows ending at a      crossed the macros.
               halo fed from one side dropped 17 mV on VDD.
P2   medium    The bump sites followed no stated rule, and     Sites by a rule that treats every edge alike,     sign-off ir check; integration notes
               the IR figure depended on where they fell.      centred on the block, given in the
                                                               specification and the integration notes.
H1   medium    The hand-off SDCs sourced a helper of the       The hand-off writes each mode's constraints       hand-off SDC check in ``make handoff``
               sign-off command, which a top-level tool        with the references resolved to numbers, and
               cannot read.                                    a fresh timing session reads each one.
===  ========  ==============================================  ================================================  ============================================

Findings of the release 1.0 review
----------------------------------

Release 1.0 (run R16) was read against the requirements and the limits after
sign-off. Each finding below has a fix for release 1.1 and the run named in
the last column. Run R17, the first full run of release 1.1, held F1, F3
and F4, but not F2: its gate stage read 84.8 ps at SS against the 78 ps of
that split. The budget below the taps is now one for the gate and the leaf
together, and R18, release 1.1, held all four findings.

===  ========  ==============================================  ================================================  ============================================
id   severity  failing case                                    fix                                               test or run
===  ========  ==============================================  ================================================  ============================================
F1   medium    The IDCODE manufacturer field is 11'h000,       Version, part number and manufacturer are         bench ``test=tap`` and the netlist TAP
               which is no JEP106 code, and nothing said       parameters of ``tps``. The TAP register map and   simulation with the unchanged value, both
               which IDCODE fields the GPU owner supplies.     the integration notes mark the placeholders.      passed in R17 and R18
F2   low       The clock tree's gate stage took 74.8 ps at     The stage budget is split again with its reason   clock report of R18: gate and leaf 126.2 ps
               SS against its 50 ps budget, made up only by    in the specification's clock tree section: 28 ps  (85.1 and 41.1) of their 128 ps, the
               the shorter stages above it.                    from above the taps, and one budget of 128 ps     stages above the taps 193.5 ps of 202 ps;
                                                               for the gate and leaf together, since the         R17's gate alone missed the split of 78 ps
                                                               latest subtree changes from run to run. The       (84.8 ps). Met by the budget, not at the
                                                               reserve stays 20 ps.                              cause (the gate's wire spans its subtree)
F3   low       The tree stage reported the trunk rule as       The message gives minimum width and double        tree stage logs of R17 and R18
               double width and spacing, where the rule        spacing.
               keeps the minimum width.
F4   medium    Sign-off DRC draws 66 of the 330 windows, and   Further draws with their own seeds on the         DRC draws of R17 and of R18 (release), in
               only two draws were run on release 1.0.         release GDS, with the count of distinct windows   their run records
                                                               covered and those never drawn.
===  ========  ==============================================  ================================================  ============================================
