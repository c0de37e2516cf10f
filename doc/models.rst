Protocol models
===============

The tag, credit and task protocol of ``tps`` and the pipeline that reads and
writes its state are checked by two explicit-state models in Murphi,
``model/messages.m`` and ``model/pipeline.m``, and the shader read port with
its bank arbitration by a third, ``model/shader_read.m``. ``make model`` translates each
with Rumur (Debian package ``rumur``, version 2025.02.02), compiles the
verifier with ``cc -O2 -mcx16``, runs it on four threads and fails unless the
whole state space is explored without an error. The build output goes to
``build/model``.

Each model keeps its rejected alternatives behind the constant ``VARIANT``.
``make -C model variants`` builds every alternative and fails unless each one
stops with the error given in the table of rejected alternatives. Fields that
hold no information in a state (an empty queue entry, the payload of a free
tag or slot) are undefined, both to keep the state count down and because
Rumur stops with an error when an undefined value is read. That read check
also shows that no reset-free field is used before it is written.

Message model
-------------

The message model treats every transfer as one atomic step, so any two steps
of different units can come in either order. It contains the rasterizer link
(one quad at a time, a task's first quad carrying the stage count in force),
the iterator with in-order admission, dispatch with tag allocation, a request
buffer, the texture unit with its credit counter and out-of-order returns,
the return buffer with tag lookup and credit pulses, the task table with the
issued and returned counts and the closed bit, the release queue, and the
shader with its release handshake and last reads.

The texture unit can also send a return whose tag is not outstanding, at any
time it holds a credit. A tag is outstanding from the transfer of its request
until its return is taken by the lookup on entry to the return buffer, so such
a return may also be a second copy of a return that still waits in the buffer.
Only the credits limit the number of such copies. The shader can send a last
read for any slot that it does not hold, which covers both a repeated last
read and a last read of a task not yet released. ``rst_n`` can fall once in
any state of a path. It clears the block, the texture unit's port, the link
and the shader's task count together. The state after it equals the reset
state, so one reset per path covers a reset in every state.

============================  =====  ========================================
size                          value  reason
============================  =====  ========================================
tags                          2      two returns can pass each other
slots                         2      admission order wraps, a slot is reused
return credits                2      two returns in the buffer at once
request buffer entries        1
quads per task                1, 2   a second quad ends its task (fourth
                                     quad rule at this size)
stages per task               1, 2
task numbers                  4      a slot's task and the task before it
                                     differ
============================  =====  ========================================

The checks are listed below. An assertion fails on any message that the
receiving state does not expect.

===============================  ============================================
check                            rule
===============================  ============================================
tag ownership                    every allocated tag has exactly one holder:
                                 the request buffer, the texture unit or a
                                 return in the buffer
credit conservation              texture unit credits, credit pulses in
                                 flight and buffer entries add up to the
                                 buffer depth
issued count                     an active slot has issued as many requests
                                 as it has returned plus its allocated tags
data                             a written return lands on {slot, quad,
                                 stage} of the request that carried its tag,
                                 every word of a released task is written
                                 and no word is written twice
slot ownership                   a slot is admitted only while the shader
                                 holds no task in it, and returns are
                                 written only into active slots
order                            the admitted slot equals the task count
                                 since reset modulo the slot count, and a
                                 released slot holds the task that the
                                 shader's own count expects there
dropped returns                  a return is dropped exactly when its tag is
                                 not outstanding
deadlock                         from every state, a state with no task,
                                 tag, return or credit held can be reached
===============================  ============================================

The deadlock check is a Rumur liveness property, so it asks that an idle
state stay reachable, which is the same as every task being released and
freed under an environment that keeps taking releases and sending last reads.
It is not applied in states where the one reset is still to come, because the
reset itself reaches the idle state. The same states without the pending
reset come from a second start state and are checked.

Pipeline model
--------------

The pipeline model advances every register of the block by one clock cycle
per step, with the port inputs of that cycle chosen freely. It contains the
ingress queue with quad, coefficient and configuration packets, the
configuration register, the coefficient store of one primitive, the iterator
with its read and lane-feed cycles, admission, the lanes as a delay line, the
request buffer with the dispatch reserve, the tag table, the texture unit,
the return register, the return buffer with the lookup on entry, the credit
pulse register, the task table count loop and the release queue. It has only
the stalls and bypasses given in the interface chapter and the internal unit
interfaces, and the iterator loads the next quad in the cycle that its
current quad dispatches its last stage.

Every packet carries what link order promises it, which is the configuration
in force at its task's first quad and the coefficient values current when the
quad crossed the link. These fields are used only by the checks.

============================  =====  ========================================
size                          value  note
============================  =====  ========================================
tags, slots                   2, 2
return credits                2
ingress queue                 2      packets, a coefficient packet is one
                                     entry
lane delay                    2      cycles from dispatch to the request
                                     buffer
request buffer and reserve    1
primitives                    1      the index conflict depends only on the
                                     stage field
quads, stages per task        1-2
============================  =====  ========================================

=============================  ==============================================
check                          rule
=============================  ==============================================
configuration                  every dispatch and the stage count recorded
                               at admission use the configuration in force
                               at the task's first quad in link order
coefficients                   every read of the coefficient store returns
                               the value current for that quad in link order
no early completion            a task completes only in the write cycle of
                               its last return, after its last dispatch
no missing completion          the write cycle of a task's last return
                               always completes it
request reserve                lanes and request buffer never hold more than
                               the reserve
credit conservation            as in the message model
deadlock                       Rumur stops on a state whose only step
                               repeats it
=============================  ==============================================

Results
-------

==========  ==========  ===========  =========  ===========
model       states      rules fired  run time   state size
==========  ==========  ===========  =========  ===========
messages    2,423,840   14,392,160   25 s       196 bits
pipeline    5,233,072   28,328,496   79 s       172 bits
==========  ==========  ===========  =========  ===========

Both models end with no error. Run times are on four threads, and
translation and compilation add a few seconds per model. ``make -C model
variants`` takes about 35 s in all.

A message model with three tags had 31 million states and ran for 9 minutes,
so it was cut to two tags. The first pipeline model (ingress queue 3, lane
delay 3, request buffer 2) passed 80 million states in 30 minutes without
finishing. At the sizes above it still had a liveness property, whose final
proof in Rumur runs on one thread and settled about 600 of 5.2 million open
states a second, so the property was replaced by the two completion checks.
Tracking the descriptors apart from the stage count gave 13.8 million states
in 321 s, over the five-minute limit, so they were dropped.

Findings
--------

The models changed or confirmed these rules of the design.

* A tag is outstanding from the transfer of its request on ``treq``, as the
  interface chapter states. The tag table therefore keeps a sent bit beside
  the valid bit, set by the request issue at the transfer. A tag table that
  accepts any allocated tag takes a return naming a tag whose request still
  waits in the block (variant 4 of the message model).
* A tag stops being outstanding when its return is taken. A hit of the lookup
  on entry to the return buffer clears the sent bit, while the valid bit stays
  set until the bank write so that the tag is not handed out again before
  then. Every later copy of the return misses and is dropped until a new
  request with its tag transfers. If the sent bit
  is cleared only at the bank write, a copy that arrives while the first one
  still waits in the buffer hits as well, and it is written into the same word
  again and counted as a second return (variant 5).
* The tag of a return is looked up when the return enters the return
  buffer, and the entry keeps the drop decision and {slot, quad, stage}. A
  lookup at the buffer head takes a bogus return for the return of a request
  allocated and sent while the bogus return waited (variant 3).
* A dropped return passes through the buffer like any other and gives its
  ``tret_credit`` pulse when it leaves.
* A last read frees a slot only in the released state (R8). Without that, a
  last read of an admitted task frees its slot while the iterator still
  dispatches into it (variant 2).
* The texture unit must drop its outstanding requests with ``rst_n`` (R5).
  If it keeps them, a request of the old task holds a tag that the block
  hands out again (variant 1).
* The iterator takes the stage count and descriptors at the load of a task's
  first quad and keeps them for every quad of the task. A configuration
  packet between two quads of one task otherwise changes the second quad's
  stage count (variant 2 of the pipeline model). Holding such a packet until
  the task ends instead deadlocks, because the rest of the task waits behind
  it in the queue (variant 3).
* With that per-task copy, and with each request carrying its own descriptor
  from dispatch, the hold of a configuration packet at the queue head is not
  needed for correctness. A run of the pipeline model that applied
  configuration at the queue head at once passed (5,771,264 states). The
  design keeps the hold that the interface chapter states.
* The coefficient write check covers every stage from the iterator's next
  read up to its stage count, including a quad that still waits for
  admission. Without it, a write to stage 0 behind a quad waiting for its
  slot changes that quad's coefficients (variant 1).
* The completion compare is ``closed`` from the register and ``returned``
  plus this cycle's increment equal to ``issued`` from the register. Leaving
  the increment out never completes the task (variant 4), and taking
  ``alloc_close`` of the same cycle completes it in the cycle that its last
  request is dispatched (variant 5).

Decisions
---------

These points were not settled by the interface chapter or the unit
interfaces and were decided in the models.

* Only valid bits, slot states, queue counts and the admission pointer are
  reset. Tag payloads, slot records and buffer entries are written before
  use, and admission clears the issued and returned counts and the closed
  bit.
* The slot of a task's later quads is the slot admitted last, and the quad
  index is the block's own count since the task's first quad. A quad with
  index 3 ends its task whatever its last bit says.
* A task completes in the cycle after the write of its last return, never at
  a dispatch, because ``issued`` is ahead of ``returned`` whenever the
  iterator dispatches for the task.
* Completed tasks wait for ``srel`` in a queue of 32 entries in completion
  order.

Rejected alternatives
---------------------

=====================  =====================================  ==============================
variant                alternative                            error found
=====================  =====================================  ==============================
messages 1             texture unit keeps outstanding         tag ownership invariant right
                       requests across ``rst_n``              after the reset
messages 2             last read frees any slot that is not   dispatch into a free slot
                       free
messages 3             tag lookup at the buffer head          bogus return written
messages 4             tag outstanding from allocation        bogus return written
messages 5             tag outstanding until the bank write   copy of a taken return written
pipeline 1             no coefficient conflict check          coefficient out of link order
pipeline 2             no per-task configuration copy         wrong stage count at dispatch
pipeline 3             configuration waits for the task end   deadlock
pipeline 4             compare without this cycle's           last return written, task not
                       increment                              complete
pipeline 5             compare takes this cycle's             task complete before its last
                       ``alloc_close``                        return
pipeline 6             compare without the closed bit (R4)    task complete before its last
                                                              return
pipeline 7             configuration decoded at the link      wrong stage count at admission
                       (R1)
=====================  =====================================  ==============================

Testbench cases
---------------

Each counterexample gives a testbench case. The stimulus follows the
counterexample, and the outcome is what the design must show.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - case
     - expected outcome
   * - ``rst_n`` with requests outstanding at the texture unit, which drops them
     - after reset, new requests reuse the same tags, every result lands in its own task and ``error`` stays 0
   * - return with the tag shown on ``treq_data`` while ``treq_valid`` is high and ``treq_ready`` is held low
     - return dropped with a ``tret_credit`` pulse and ``error`` set, and the request's own return after the transfer is written
   * - return naming the only free tag, sent while 63 tags are outstanding and just before the request that takes that tag is issued
     - bogus return dropped and ``error`` set, the request's own return is written and counted
   * - second copy of a return, sent while the first copy still waits in the return buffer behind other returns
     - copy dropped with a ``tret_credit`` pulse and ``error`` set, the word is written once and the task is released only after all its returns are written
   * - ``srd_last`` read of an admitted task that is not released
     - data returned, nothing freed, the task is released and freed normally later
   * - quad waiting for admission, then a coefficient packet for its {primitive, 0}
     - the waiting quad uses the old coefficients, the next quad the new ones
   * - configuration packet with a new stage count between two quads of one task
     - both quads use the first configuration, the task issues Q·S requests and the link keeps moving
   * - configuration packet behind queued quads (R1)
     - queued quads use the old configuration
   * - two-quad task, quad 0's return written in the cycle that quad 1's last stage is dispatched (sweep the texture latency)
     - no release until quad 1's returns are written
   * - link pause inside a task with fast returns (R4)
     - no release until the last quad's returns are written
   * - last return of a task written, with no other release waiting
     - ``srel_valid`` rises for the task, no earlier than the cycle after the write

Shader read model
-----------------

The shader read model advances the shader read unit, the bank arbiter, the
reset synchronizer and the memory-test hold by one clock cycle a step. Its
inputs in each cycle are ``rst_n``, the hold, a read request and whether a
return write claims the same bank group. It checks that ``srd_ready`` follows
the rule of the interface chapter's shader read section in every cycle, that
reads never lose their contention in two cycles in a row, that at most one
read waits in the skid, and that read data leaves in order within five
cycles. It ran with no error over 26,101 states in about one second.
Variant 1 (ready counting only the skid) breaks the ``srd_ready`` rule, and
variant 2 (the return write always wins) loses reads in two cycles in a row.

What the models leave out
-------------------------

* In the message and pipeline models, memory BIST and ``bist_hold``, bank
  contention between return writes and shader reads, the shader read data
  path and ``srd_ready`` backpressure, which the shader read model covers.
* The reset gating of handshake outputs in the cycle that ``rst_n`` falls.
  The message model takes the reset as one step, and the pipeline model has
  no reset.
* The wrap of 64 tags and 32 slots, tasks of three or four quads, and three
  or four stages. The fourth-quad rule is checked at two quads.
* A shader that keeps a repeated last read pending while the same slot is
  released again. The message model takes such a read in one step, and the
  interface rule (judged at acceptance) would free the new task.
* In the pipeline model, the texture descriptors (the stage count stands for
  the whole configuration, and a configuration packet that keeps the stage
  count is not told apart), primitives other than 0, the two beats of a
  coefficient packet, the lane latency of 7 cycles and a request buffer of 4.
  The shader takes every release at once.
* Throughput (R3, R11), which the workload run measures.
