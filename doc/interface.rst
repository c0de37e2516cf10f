Interface
=========

This chapter gives everything that can be seen at the ports and through the
TAP registers of ``tps``. A testbench can be written from it alone. Internal
structure is in the specification chapter. Bit fields are written
``[msb:lsb]``, and a field that is marked reserved is ignored on input and
driven as zero on output.

Ports
-----

All ports are single-ended CMOS signals. Every data input goes straight to a
register and every output comes straight from one. The handshake outputs
(``rast_ready``, ``treq_valid``, ``tret_credit``, ``srel_valid``,
``srd_ready``, ``srd_rvalid``) additionally pass one AND gate with the
asynchronously asserted core reset, so they are low from the moment
``rst_n`` falls.

=================  =====  =====  ==========================================
port               dir    width  function
=================  =====  =====  ==========================================
``clk``            in     1      core clock, 900 MHz
``rst_n``          in     1      core reset, active low, asynchronous assert
``rast_valid``     in     1      ingress beat valid
``rast_data``      in     128    ingress beat
``rast_ready``     out    1      ingress beat accepted when high with valid
``treq_valid``     out    1      texture request valid
``treq_data``      out    288    texture request
``treq_ready``     in     1      texture request accepted when high with valid
``tret_valid``     in     1      texture return valid (credit controlled)
``tret_data``      in     272    texture return
``tret_credit``    out    1      one-cycle pulse, one return credit
``srel_valid``     out    1      task release valid
``srel_task``      out    5      released task slot
``srel_ready``     in     1      release accepted when high with valid
``srd_valid``      in     1      shader read request valid
``srd_last``       in     1      read is the last of its task
``srd_addr``       in     9      shader read address
``srd_ready``      out    1      read request accepted when high with valid
``srd_rvalid``     out    1      read data valid, one cycle
``srd_rdata``      out    256    read data
``test_mode``      in     1      1 during scan test
``scan_en``        in     1      1 during scan shift
``scan_in``        in     16     scan chain inputs
``scan_out``       out    16     scan chain outputs
``tck``            in     1      TAP clock, at most 50 MHz, asynchronous to
                                 ``clk``, with ``clk`` at least a quarter of
                                 the ``tck`` frequency
``tms``            in     1      TAP mode select
``tdi``            in     1      TAP data in
``tdo``            out    1      TAP data out, changes on the falling edge of ``tck``
``trst_n``         in     1      TAP reset, active low, asynchronous
=================  =====  =====  ==========================================

``test_mode`` and ``scan_en`` must be 0 in functional operation. ``scan_out``
is 0 while ``test_mode`` is 0 only after the chains have been flushed, so it
carries no functional meaning.

Valid/ready links
-----------------

``rast``, ``treq``, ``srel`` and the request half of ``srd`` are valid/ready
links. A transfer happens at a rising edge of ``clk`` where both are high.
Once raised, ``treq_valid`` and ``srel_valid`` stay high with unchanged data
until the transfer, unless ``rst_n`` falls. The block accepts
``rast_valid`` and ``srd_valid`` that are withdrawn before a transfer. The
ready outputs do not depend combinationally on the valid inputs.

Ingress packets
---------------

The rasterizer sends three kinds of packet, distinguished by
``rast_data[127:126]`` of the first beat. Packets are processed in the order
they arrive. A beat of a reserved kind is dropped and sets the sticky
``error`` bit of the STATUS register.

================  ======  =======================================
kind              code    beats
================  ======  =======================================
quad              2'b00   1
coefficient       2'b01   2
configuration     2'b10   1
reserved          2'b11   1 (dropped)
================  ======  =======================================

Quad beat:

==============  ===========================================================
bits            field
==============  ===========================================================
``[127:126]``   2'b00
``[5:0]``       primitive
``[9:6]``       quad x position in the tile (0 to 15)
``[13:10]``     quad y position in the tile (0 to 15)
``[17:14]``     pixel coverage, bit p for pixel p
``[18]``        last quad of the task
others          reserved
==============  ===========================================================

Pixel p of a quad at (qx, qy) has tile offsets dx = 2·qx + p[0] and
dy = 2·qy + p[1], both in the range 0 to 31.

Coefficient packet, beat 0 and beat 1:

==============  =========================  ==========================
bits            beat 0                     beat 1
==============  =========================  ==========================
``[127:126]``   2'b01                      reserved
``[103:96]``    index {primitive, stage}   reserved
``[95:64]``     B for u                    C for v
``[63:32]``     A for v                    C for u
``[31:0]``      A for u                    B for v
==============  =========================  ==========================

The index is {primitive[5:0], stage[1:0]}. All coefficients are IEEE 754
binary32 values. The second beat is always taken as beat 1, whatever its
upper bits hold.

Configuration beat:

==============  ===========================================================
bits            field
==============  ===========================================================
``[127:126]``   2'b10
``[1:0]``       stage count minus one (1 to 4 stages)
``[27:16]``     texture descriptor of stage 0
``[39:28]``     texture descriptor of stage 1
``[51:40]``     texture descriptor of stage 2
``[63:52]``     texture descriptor of stage 3
others          reserved
==============  ===========================================================

After reset the configuration is one stage with all descriptors zero.

Tasks
-----

A task is a sequence of at most four quads, ended by a quad whose ``last`` bit
is set. A fourth quad ends its task whether its ``last`` bit is set or not.
The quad index of a quad within its task (0 to 3) is its order of arrival.
All quads of a task use the stage count and descriptors in force when its
first quad is taken, because a configuration packet does not take effect
until every request of the quads ahead of it has been issued.

Each task occupies a slot from its admission until the shader frees it.
Slots are assigned strictly in admission order: the first task after reset
gets slot 0, the next slot 1, and so on modulo 32. A task waits for its
slot to be freed, even when other slots are free. The rasterizer and the
shader can therefore derive the slot of every task by counting tasks since
reset.

For each quad and each stage s of its task, in the order (quad 0, stage 0),
(quad 0, stage 1) and so on, the block issues one texture request. A task of
Q quads and S stages issues exactly Q·S requests. Its results occupy
addresses {slot, quad, stage} of the result store.

Coordinates
-----------

For every pixel and stage the block computes

    u = rnd(rnd(A_u·dx + B_u·dy) + C_u)
    v = rnd(rnd(A_v·dx + B_v·dy) + C_v)

where the coefficients are those written at index {primitive, stage}. rnd()
is IEEE 754 binary32 rounding to nearest, ties to even, applied to the exact
value of its argument, with these changes:

* A subnormal coefficient is taken as a zero of the same sign.
* A result whose magnitude after rounding (with unbounded exponent) is below
  2^-126 becomes a zero of the sign of the exact value.
* A result whose magnitude after rounding is 2^128 or more becomes an
  infinity of its sign.
* An exact zero sum is +0, except that the sum of two -0 is -0. A product
  with dx = 0 or dy = 0 is a zero whose sign is the sign of the coefficient.
* If any operand is NaN, or a product is infinity times zero, or infinities
  of opposite sign are added, the result is the quiet NaN 32'h7FC00000.
* Infinity times a nonzero offset is an infinity of the coefficient's sign.

The first rounding applies to the exact sum of the two exact products, so the
inner sum is rounded once. The second rounding adds C. Two roundings are used
because a single rounding of the three-term sum needs an adder of over 280
bits.

Texture requests
----------------

===================  ===============================
bits                 field
===================  ===============================
``[287:284]``        quad y position
``[283:280]``        quad x position
``[279:276]``        pixel coverage
``[275:264]``        texture descriptor of the stage
``[263:262]``        stage
``[261:256]``        tag
``[64p+63:64p+32]``  v of pixel p (p = 0 to 3)
``[64p+31:64p]``     u of pixel p
===================  ===============================

Requests leave in issue order: by task, then quad, then stage. Uncovered
pixels are computed and sent like covered ones. A tag is outstanding from its
request's transfer until its return is taken. A tag is given to a new
request only after the return of its previous request has been written to the
result store.

Sustained throughput at ``LANES`` = 4 is one request every two cycles,
``LANES`` = 2 every four cycles. The ingress link limits it when primitives are
small: a primitive of Q quads and S stages needs Q + 2S beats against 2QS
iterator cycles at four lanes, so the full rate holds for primitives of two or
more quads, and a one-quad primitive runs at 2S/(2S + 1) of it. Each
configuration packet costs 8 cycles of issue.

Texture returns and credits
---------------------------

================  ===============================================
bits              field
================  ===============================================
``[271:262]``     reserved
``[261:256]``     tag
``[64p+63:64p]``  four FP16 channels of pixel p, stored unchanged
================  ===============================================

The texture unit holds a credit count for this block. It resets to 8 (the
depth of the return buffer) with ``rst_n``, is decremented by each return sent
and incremented by each cycle in which ``tret_credit`` is high. The block
raises ``tret_credit`` for one cycle each time a return leaves its buffer.
It sends no credits after reset. A return sent without a credit is
undefined. Returns may come in any order and at most one per cycle.

A return whose tag is outstanding is written to {slot, quad, stage} of its
request and counted for its task in the cycle that it is written. A return
whose tag is not outstanding is a stray. It is dropped, its credit is
returned, and the sticky ``error`` bit is set. Two returns for one task in the
same or adjacent cycles are both counted.

A return taken at edge n is judged against the requests transferred at edge n
or earlier whose returns had not been taken before edge n. A return for a
request that transfers after edge n is therefore a stray, even if its tag is
reused later, and so is a later copy of a return
until a new request with its tag transfers.

A return taken during the hold before a memory test's march or during the
test is a stray, because the core is idle then. It sets ``error`` when it is
taken, but it waits in the return buffer and is dropped, and gives its
credit, only after the test.

Release
-------

A task is released when its last quad has issued its last request and all
Q·S of its returns have been written. Its slot number is then offered on
``srel_task`` with ``srel_valid`` until ``srel_ready``. Tasks are offered in
the order in which they became complete. A task can complete no earlier than
the cycle after its last return is written.

Shader reads
------------

``srd_addr`` is {slot[4:0], quad[1:0], stage[1:0]}. A read returns the four
pixels of that quad and stage on ``srd_rdata``, in the layout of a texture
return's bits [255:0], with ``srd_rvalid`` high for one cycle. For a read
accepted at edge n, ``srd_rvalid`` and ``srd_rdata`` change at edge n + 3 when
no return write contends, so the shader samples them at edge n + 4. A read
that loses a contention waits one cycle, and a read accepted right behind it
waits with it and can then lose its own contention, so under sustained
contention a read takes at most five cycles. Read data leave in request order.

The result store has two bank groups. Address {slot, quad, stage} lies in
group slot[0] ^ quad[0] ^ stage[0]. A return write and a read contend when
they address the same group in the same cycle. The one that lost the previous
contention wins, and the first contention after reset goes to the return
write. A loser waits one cycle and then wins.

``srd_ready`` is high in every cycle except those in the following table. It
depends on the reads only through their contention, and never on
``srd_last`` or the state of a slot.

==================  ==========================================================
cause               ``srd_ready`` low
==================  ==========================================================
core reset          from the fall of ``rst_n`` through the third rising edge
                    of ``clk`` after its rise
lost contention     for one cycle, the cycle after the one in which a read
                    lost its contention
memory test         from the second cycle of the hold before the march until
                    the first cycle after the test, 2,572 cycles in all
==================  ==========================================================

A read accepted at edge n that loses its contention holds ``srd_ready`` low
between edges n + 1 and n + 2, so no read is accepted at edge n + 2. The read
accepted at edge n + 1 waits behind it and, if it loses in its turn, holds
``srd_ready`` low between edges n + 3 and n + 4. Reads never lose in two
consecutive cycles, so contention alone never holds ``srd_ready`` low for two
cycles in a row. While a memory test waits for the core to become idle,
``srd_ready`` behaves as in normal operation. Reads in flight do not delay the
hold, and every read accepted before the hold or in its first cycle is served
within it.

A read flagged ``srd_last`` frees its slot if the slot has been released (its
``srel`` transfer has happened) and has not been freed since. A last read
accepted at the edge of the ``srel`` transfer counts as after it. Any other
read, including a repeated last read or a last read of an unreleased slot,
returns the addressed words and frees nothing. A read of words that have not
been written returns undefined data. The slot can be admitted again from the
cycle after the freeing read is accepted.

Resets
------

``rst_n`` resets the core: every task, tag, credit, queue entry and the
configuration. It is asserted asynchronously and released synchronously at
the second edge of ``clk`` after it rises. Any low pulse of ``rst_n``, even
one shorter than a ``clk`` cycle, resets the core, and ``clk`` need not run
while ``rst_n`` is low. The handshake outputs are low from the fall of
``rst_n`` through the third edge after its rise, so no transfer completes on
any link until then, and the first beat and the first read are accepted at
the fourth edge. A return offered through the second edge after the rise is
ignored and gives no credit back, and one at the third edge is taken. The
rasterizer's link state, the texture unit's port for this block and the
shader's task state for this block must be reset by the same ``rst_n``: after
reset the first ingress beat must be the first beat of a packet, the texture
unit must hold 8 credits and no outstanding request, and the shader must
expect the next task in slot 0 and issue no read for a task from before the
reset.

The SRAMs are not cleared by ``rst_n``. The coefficient store keeps what was
written before a reset, but a coefficient packet that was still queued or
being written when ``rst_n`` fell may or may not have been written, so the
rasterizer must send the coefficients of every primitive again after a reset.
The result store needs no clearing, because a slot is read only after all of
its returns have been written.

``trst_n`` resets the TAP controller, its instruction register and its data
registers. It leaves the core and a running memory test alone. The TAP also
reaches Test-Logic-Reset after five ``tck`` cycles with ``tms`` high.

The TAP's outputs into the core are held at their reset values while
``test_mode`` is 1, and the core's reset synchronizer is bypassed then, so
``rst_n`` resets the scan flops directly.

Memory test
-----------

The memory test runs March C- on all eleven SRAMs in parallel at the core
clock. Its register map and sequence are in the TAP register map chapter. A
test is started by a rising edge of the ``start`` bit of the TEST_MODE
register. The core takes the start only when it is idle: no tag outstanding,
no slot held, no task begun and no request in flight. Shader reads and stray
returns are no part of this condition. While a start waits for idle, the
block begins no new task. A task that has been admitted runs to its end,
packets ahead of the next task's first quad are processed, and later beats
wait in the ingress queue, so ``rast_ready`` falls once the queue is full.
The other ports work normally, so the shader must read and free every
released task before the test can start. Once the core is idle, the test
holds it for eight cycles before the march. From the second cycle of this
hold until the first cycle after the test, ``rast_ready``, ``srd_ready``,
``tret_credit`` and ``srel_valid`` are low. With an idle core, ``srd_ready``
falls about 12 cycles after the falling edge of ``tck`` in the Update-DR that
sets ``start``. After the test the SRAMs hold test data, so ``rst_n`` and
fresh coefficients are needed before functional use. Beats left in the queue
are taken once the test ends, and their results are meaningless until that
reset.

If ``rst_n`` falls while a test waits or runs, the test stops, and ``done`` is
set with ``aborted``. If ``start`` is still 1 when ``rst_n`` rises, no new test
begins until ``start`` has been 0.

Order and outcome where requests meet
-------------------------------------

=====================================  ====================================
case                                   outcome
=====================================  ====================================
return write and shader read on one    the side that lost the previous
bank group in one cycle                contention wins, the other waits one
                                       cycle and then wins
coefficient write and a quad ahead     the write waits until that quad has
that still reads its index             read the index, then takes effect
                                       for every later quad
coefficient write and a quad behind    the quad reads the new value
configuration packet behind quads      takes effect after the last request
                                       of every earlier quad is issued
two returns of one task, one per       both counted, the count is right in
cycle                                  the next cycle
return whose tag is not outstanding    dropped, credit returned, ``error``
                                       set
repeated ``srd_last`` read             data returned, nothing freed
``srd_last`` read of an unreleased     data returned, nothing freed
slot
read of a slot not yet written         undefined data
``rst_n`` alone in traffic             all core state cleared, no transfer
                                       while in reset
``trst_n`` alone                       TAP reset only
memory test start during traffic       no new task begins, the test runs
                                       once the block is idle
``rst_n`` during a memory test         test stops, ``done`` and ``aborted``
                                       set
=====================================  ====================================
