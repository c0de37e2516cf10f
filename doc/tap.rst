TAP register map
================

The test access port is an IEEE 1149.1 TAP on ``tck``, ``tms``, ``tdi``,
``tdo`` and ``trst_n``. It identifies the block and starts and reads the
memory test. The controller has the standard sixteen states and a 4-bit
instruction register. ``tck`` is asynchronous to ``clk``, and the only signals
that cross between the two clocks are the ones named in this chapter.

``tdo`` changes on the falling edge of ``tck``. It is driven from a register
in every state and is 0 outside Shift-IR and Shift-DR, because the pin has no
tri-state driver. Data registers shift least significant bit first, so bit 0
leaves on ``tdo`` first. Capture-IR loads 4'b0001 into the instruction
register's shift stage, and the instruction is loaded from it on the falling
edge of ``tck`` in Update-IR.

``trst_n`` low, or the falling edge of ``tck`` in Test-Logic-Reset, selects
IDCODE and returns TEST_MODE and the done bit of STATUS to their reset values.
Neither touches the core or a running memory test. While ``test_mode`` is 1
the start and mask fields reach the core with their reset values, whatever
TEST_MODE holds.

Instructions
------------

=============================  ============  =========
code                           register      length
=============================  ============  =========
4'b0001                        IDCODE        32
4'b0010                        TEST_MODE     12
4'b0011                        RESULT        99
4'b0100                        STATUS        4
4'b1111 and every other code   BYPASS        1
=============================  ============  =========

Registers
---------

IDCODE is read only and captures 32'h1A5C5001 with the default parameters of
``tps``.

===========  ==================================  ===========
bits         field                               value
===========  ==================================  ===========
``[31:28]``  version (IDCODE_VERSION)            4'h1
``[27:12]``  part number (IDCODE_PART)           16'hA5C5
``[11:1]``   manufacturer (IDCODE_MANUFACTURER)  11'h000
``[0]``      fixed                               1
===========  ==================================  ===========

The version counts the metal respins of the block and is 1 for this release.
The part number and the manufacturer field are placeholders, and 11'h000 is
not a JEP106 code. The GPU owner supplies both through the parameters
``IDCODE_PART`` and ``IDCODE_MANUFACTURER`` of ``tps``, which passes them to
the TAP.

TEST_MODE holds the memory test controls. Capture-DR loads its current value,
and the falling edge of ``tck`` in Update-DR writes it, so a written start is
in force from that edge even if ``tck`` then stops low.

===========  ======  ======  ===================================================
bits         field   reset   function
===========  ======  ======  ===================================================
``[0]``      start   0       a rising edge starts a memory test, cleared by
                             the TAP when the test is done
``[11:1]``   mask    all 1   bit 1 + m enables macro m
===========  ======  ======  ===================================================

The register resets to 12'hFFE. The mask must be written in an update before
the one that sets start.

RESULT captures one 9-bit field for each macro. It captures zeros until the
done bit of STATUS is set.

==================  =====================================================
bits                field
==================  =====================================================
``[9m+8]``          fail, set when a compared read of macro m returned a wrong word
``[9m+7:9m]``       address of the first failing read of macro m
==================  =====================================================

=====  ======================  =====  ======================
m      instance                m      instance
=====  ======================  =====  ======================
0      ``u_coef_a``            6      ``u_bank3``
1      ``u_coef_b``            7      ``u_bank4``
2      ``u_coef_c``            8      ``u_bank5``
3      ``u_bank0``             9      ``u_bank6``
4      ``u_bank1``             10     ``u_bank7``
5      ``u_bank2``
=====  ======================  =====  ======================

STATUS is read only.

=========  ========  ========================================================
bit        field     meaning
=========  ========  ========================================================
``[0]``    done      the last test has ended, set by the TAP and cleared when
                     start is written as 1
``[1]``    aborted   the last test was stopped by ``rst_n``, read as 0 while
                     done is 0
``[2]``    busy      a test waits for the core to become idle or runs
``[3]``    error     a reserved ingress kind or a return with a tag that was
                     not outstanding has been seen since ``rst_n``
=========  ========  ========================================================

BYPASS is one bit that captures 0.

Memory test
-----------

The memory test runs March C- on every enabled macro in parallel, one
operation per ``clk`` cycle, with all-zeros and all-ones words. Its six
elements are: up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1,
w0), up (r0). That is 2,560 operations on 256 words. Each SRAM wrapper
compares the word of every read with the expected word in the following cycle
and keeps a fail flag and the address of its first failing read. A disabled
macro is neither written nor read, so it keeps its contents and reports no
failure. After a test every word of an enabled macro is zero.

A tester runs the test as follows:

1. Reset the TAP with ``trst_n``, or with five ``tck`` cycles at ``tms`` high.
2. Select TEST_MODE and write the mask with start at 0.
3. Write the same value with start at 1. This clears the done bit of STATUS.
4. Read STATUS until done is 1. busy is 1 while the test waits or runs.
5. Read STATUS once more for aborted, then select RESULT and read it.
6. TEST_MODE now reads back with start at 0. A further test starts again at
   step 3, or at step 2 to change the mask.

A start is taken on the rising edge of the start bit as seen in the ``clk``
domain, and the mask is sampled then. The test first waits for the core to
become idle (no tag outstanding, every slot free, no task begun, iterator and
request path empty). Shader reads and stray returns are no part of this
condition. While the test waits, the block begins no new task and the other
ports work normally, so traffic already in the block can drain. Beats that
arrive meanwhile wait in the ingress queue.

Once the core is idle, the ingress, release, return buffer, admission and
shader read paths are held, and after eight cycles of this hold the march
takes the macros. Reads accepted before the hold or in its first cycle leave
the banks within it. Returns taken during the hold or the test are strays,
because the core is idle. Each sets the error bit when it is taken but waits
in the return buffer, and is dropped and gives its credit after the test.
The holds are released when the test ends, and the block then takes the
queued beats, but their results are meaningless because the test has
overwritten the coefficients, so ``rst_n`` must follow the test.

Times are counted from the falling edge of ``tck`` in the Update-DR that sets
start. With an idle core the hold begins at the eleventh ``clk`` edge after
it, whatever the shader reads and stray returns do, and ``srd_ready`` falls
at the twelfth. The core sets done at the 2,583rd ``clk`` edge, and done
reaches STATUS about 145 ``tck`` cycles (2.9 us at 50 MHz) after the Update-DR
edge.

=====================================  ==================================
phase                                  ``clk`` cycles
=====================================  ==================================
start synchronizer and edge register   3
wait for idle                          at least 8, and at most 3 after
                                       the core is idle
hold before the march                  8
march                                  2,560
last compare into the fail flags       4
=====================================  ==================================

Done and aborted
----------------

At the end of a test the core sets its done signal, which reaches ``tck``
through a two-flop synchronizer. When the TAP sees it while start is 1, it
clears start and sets the done bit of STATUS. The core clears its done signal
once start is 0 again. RESULT and aborted are static from the end of the test,
so the TAP captures them without synchronizers, and only while its done bit is
set.

If ``rst_n`` falls while a test waits or runs, the test stops at once, the
results are cleared and the core sets done and aborted. Both survive the reset
for as long as start is 1, so the tester reads done and aborted as 1 and a
RESULT of zeros. The start synchronizer and its edge register are not reset
by ``rst_n``, so a start that is still 1 when the reset ends does not begin a
second test. Once start has been cleared, ``rst_n`` alone never starts one.

``rst_n`` clears the results and the error bit at any time, and aborted is
cleared by the next start.

Other cases
-----------

=============================================  ==============================
case                                           outcome
=============================================  ==============================
start written as 1 while busy is 1             ignored
start rises while ``rst_n`` is low             ignored, done never sets, so
                                               start must be written as 0
                                               and then 1 again
start written as 0 while a test waits or runs  the test runs to its end, and
                                               done does not reach STATUS
mask written while a test waits or runs        takes effect at the next start
``trst_n`` or Test-Logic-Reset during a test   the test runs to its end, its
                                               done and RESULT are lost to
                                               the TAP
``test_mode`` set to 1 during a test           as start written as 0
=============================================  ==============================
