R18 IDCODE trial: a metal-only change of release 1.1
====================================================

The trial changes the TAP's IDCODE version field from 1 to 2 as a metal
respin would, on release 1.1's routed database (R18's ``10_eco``, commit
e725f1c), in R18's clone. It is not released: the RTL of the repository
keeps version 1. R17's database had the same trial (R17 IDCODE trial), and
this one repeats it on the release. The first attempt, with the version
change alone, missed hold by 0.042 ps at FF. The second, with five spare
buffers added to the same edit list as a hold repair, passed sign-off, but
only because the port reference moved back. The third repairs every input
from the texture unit that a step of the size seen could break, and passed
sign-off with the edit list that ``eco/idcode_version_2.eco`` now holds.

Steps
-----

``make trial-source trial-synth`` copied the RTL and the benches, applied
``eco/idcode_version_2.patch`` (``IDCODE_VERSION`` of ``tps`` set to 4'd2,
the benches' expected IDCODE to 32'h2A5C5001), and synthesized the copy by
the main flow's rule: 55,038 cells, as on R17, against the release's
54,508 (ABC maps the changed constant and its cone differently).

``make metal-eco`` applied ``eco/idcode_version_2.eco`` (then 24 edits, now its first section) to R18's
``10_eco``::

    base, ss: setup WNS 10.2 ps, TNS 0.0 ps, hold WNS 17.3 ps
    base, ff: setup WNS 303.6 ps, TNS 0.0 ps, hold WNS 6.6 ps
    capture_first is spare_03_nor2_1 (NOR2x1_ASAP7_75t_L) at (138.780, 13.635) um, 13.7 um from the centroid of 2 cells
    instruction_upper is spare_03_nand2_0 (NAND2x1_ASAP7_75t_L) at (138.348, 13.365) um, 14.8 um from the centroid of 2 cells
    capture_rest is spare_03_nand2_1 (NAND2x1_ASAP7_75t_L) at (137.970, 13.635) um, 6.9 um from the centroid of 2 cells
    capture_idcode is spare_03_nor2_0 (NOR2x1_ASAP7_75t_L) at (138.132, 13.905) um, 0.4 um from the centroid of 2 cells
    version_bit28 is spare_03_oa21 (OA21x2_ASAP7_75t_L) at (138.375, 13.095) um, 10.8 um from the centroid of 4 cells
    version_bit29 is spare_03_ao21 (AO21x1_ASAP7_75t_L) at (138.618, 13.905) um, 10.2 um from the centroid of 4 cells
    14 nets routed again: _00354_ _01511_ _01512_ _01513_ _09374_ _10659_ _10660_ capture_first_Y capture_idcode_Y capture_rest_Y instruction_upper_Y spare_03_low version_bit28_Y version_bit29_Y
    detailed route, 0 violations
    398580 instances with their masters, locations and orientations unchanged
    11_metal, ss: setup WNS 10.2 ps, TNS 0.0 ps, hold WNS 17.3 ps
    11_metal, ff: setup WNS 303.6 ps, TNS 0.0 ps, hold WNS 6.6 ps

The spares are those that R17's trial took. The stage took 51 minutes at
eight routing threads while the release's sign-off and two DRC draws shared
the machine. The flow's extracted slack equals the base's.

Metal-only check
----------------

``TPS_BASE_DIR=build/tps TPS_RESULT_DIR=build/tps_idcode2
TPS_RESULT_STAGE=11_metal flow/check_metal_only.sh``::

    PASS instance names: 398580 in base (11 BLOCK, 57191 CORE, 338062 CORE_SPACER, 185 CORE_TIEHIGH, 45 CORE_TIELOW, 3086 CORE_WELLTAP), 398580 in result, 398580 in both
    PASS instance placement: master, location, orientation and status of 398580 instances
    info wiring: 27 of 57928 signal nets and 0 of 2 special nets differ in their wiring, 0 nets only in base, 6 only in result
    PASS odb part: odb: 0 failed
    PASS gds part: gds: 0 failed, 360.3 s
    check_metal_only: 0 of 2 parts failed

The GDS part compared every cell of both files on all 42 layers, the placed
instances, each base layer flat over the block and the placed cells' own
M1, M2 and V1 flat without the top's wiring. Of the 14 nets that the stage
routed, 6 are new and 8 existed; 19 other nets also differ in their wiring,
which the stage did not ask for (on R17 no such net differed). Why the
router changed them was not traced; the change stays in the metal layers,
as the GDS part shows.

Sign-off of the first attempt
-----------------------------

``make trial-signoff`` (``signoff run signoff/tps_idcode2.toml`` with the
copy's source, build and final stage, on its own ``--out``, with
``--record``) gave::

    SIGNOFF FAIL tps-idcode2 (not signed off): 27 passed; failed: slack; not applicable: lock, antenna, rebuilt, levels, faults, record
    PASS  frozen       11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  goals        6 of 6 items passed
    FAIL  slack        104 of 105 items passed
            fail hold/shift/FF: -4.2e-05 ns (at least 0), tret_data[85] to u_writeback.return_data[85]$_DFF_P_/D; 1 of 20431 endpoints miss, by 4.2e-05 ns in all

Equivalence with the netlist synthesized from the changed RTL, the rtl
check against the changed RTL, the frozen check (no change to ports, clock
tree, placement, base layers, pins, outline or the grid's layers; no cell
added, removed, resized or moved), the bench, gate-level simulation, LVS,
DRC (66 windows), routing and every other check passed. Setup was
+10.16 ps, as on the release.

The trial misses hold by 0.042 ps at FF in shift mode, on the input
``tret_data[85]``, so it has no SIGNOFF PASS. On the release the same path
had +3.4 ps in shift mode and +1.7 ps in func mode at FF. The sign-off
command times an input from the clock arrival at a register of the tree
(the port budgets count from the mean clock arrival). In the trial's report
that reference is ``u_req_issue.gen_entry[1].gen_phase[0].result[112]`` at
168.4 ps, on the release ``u_iterator.alloc_header[27]`` at 171.8 ps, so
the input arrives 3.4 ps earlier while its own path and the capturing
register's clock are unchanged to 0.1 ps. The clock tree's cells and
connections are unchanged (frozen check), but a trunk net's load read
98.3025 fF against 98.3005 fF on the release, so the rewiring near the
TAP changed the clock nets' coupling slightly; why that moves the reference
to another register was not traced further. The cause of the miss is the
thin hold margin of the release's input paths at FF (1.7 ps) against a
reference that can step by a few picoseconds; the metal change itself adds
no path near the limit.

Second attempt: the version change with five hold buffers
---------------------------------------------------------

A metal respin carries the hold repairs that its own rerouting needs, so the
edit list got a second section (commit 1bf9a8b). The five inputs that the first attempt's
hold report lists for ``clk`` (``tret_data`` bits 85, 33, 70, 124 and 79,
at 0.0 to 2.1 ps in shift mode at FF) each get a free spare buffer between
the input buffer and the capturing register's D pin, 20 edits in all. The
release database, the spare clusters and the stage are unchanged. The stage
ran on R18's ``10_eco`` again (32 minutes at eight routing threads)::

    hold_tret_85 is spare_40_buf4 (BUFx4_ASAP7_75t_L) at (116.667, 128.925) um, 10.5 um from the centroid of 2 cells
    hold_tret_70 is spare_40_buf2 (BUFx2_ASAP7_75t_L) at (117.693, 129.195) um, 10.3 um from the centroid of 2 cells
    hold_tret_124 is spare_41_buf2 (BUFx2_ASAP7_75t_L) at (138.645, 129.195) um, 16.1 um from the centroid of 2 cells
    hold_tret_33 is spare_39_buf4 (BUFx4_ASAP7_75t_L) at (95.715, 128.925) um, 24.6 um from the centroid of 2 cells
    hold_tret_79 is spare_39_buf2 (BUFx2_ASAP7_75t_L) at (96.741, 129.195) um, 24.2 um from the centroid of 2 cells
    27 nets routed again: ...
    detailed route, 0 violations
    398580 instances with their masters, locations and orientations unchanged
    11_metal, ss: setup WNS 10.2 ps, TNS 0.0 ps, hold WNS 17.5 ps
    11_metal, ff: setup WNS 303.5 ps, TNS 0.0 ps, hold WNS 6.6 ps

The six IDCODE spares were those of the first attempt. The metal-only check
passed in both parts::

    PASS instance placement: master, location, orientation and status of 398580 instances
    info wiring: 35 of 57928 signal nets and 0 of 2 special nets differ in their wiring, 0 nets only in base, 11 only in result
    PASS odb part: odb: 0 failed
    PASS gds part: gds: 0 failed, 295.1 s
    check_metal_only: 0 of 2 parts failed

Of the 27 nets routed, 11 are new and 16 existed, so 19 other nets differ in
their wiring, as in the first attempt. The trial's sign-off (the same
command as ``make trial-signoff``, run directly on R18's build)::

    PASS  frozen       11 of 11 items passed, 345 s
    PASS  equiv        6 of 6 items passed, 473 s
    PASS  slack        105 of 105 items passed, 1576 s
    PASS  rtl          6 of 6 items passed, 2858 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tps-idcode2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Hold slack at FF in shift mode, from the per-endpoint tables of the
sign-off runs (``timing/shift/FF``), in ps. ``(-)`` marks an input that the
attempt leaves without a buffer:

==========================  =======  =============  ==============  =============
input to ``return_data``    release  first attempt  second attempt  third attempt
==========================  =======  =============  ==============  =============
``tret_data[85]``           +3.4     -0.04 (-)      +23.0           +22.0
``tret_data[33]``           +5.4     +1.9 (-)       +31.8           +32.1
``tret_data[70]``           +5.4     +2.0 (-)       +20.8           +19.4
``tret_data[124]``          +5.5     +2.0 (-)       +24.7           +24.2
``tret_data[79]``           +5.6     +2.1 (-)       +30.3           +28.7
``tret_data[61]``           +5.8     +2.3 (-)       +4.8 (-)        +33.5
``tret_data[17]``           +7.2     +3.8 (-)       +6.3 (-)        +4.9 (-)
==========================  =======  =============  ==============  =============

In the second attempt the worst hold was +4.8 ps on ``tret_data[61]``,
which had no buffer. The reference register of the port budget was
``scan_lockup_2_11`` at 171.1 ps, 2.7 ps later than in the first attempt,
so the unrepaired inputs gained that much, and the buffers added 19 to
29 ps on top of it. Setup at SS on the five repaired inputs fell from 288
to 306 ps to 241 to 265 ps of slack; the worst setup stayed +10.16 ps
elsewhere.

The choice of five was too narrow. The hold report lists only the five
worst paths of each path group, and the first attempt's per-endpoint table
has 20 inputs from the texture unit under 3.4 ps (``tret_data[61]`` at
+2.3 ps the sixth). The 15 unrepaired ones passed in the second attempt
only because the reference moved 2.7 ps later again; a rerouting that moved
it earlier, as the first attempt's did, could fail them. Every input from
the texture unit moves with the reference by the same amount (3.46 ps from
the release to the first attempt on each unrepaired input), so the step,
and not the rerouting of single nets, sets the margin that a metal change
needs.

Third attempt: every input that the step could break
----------------------------------------------------

The hold section of the edit list now covers each input from the texture
unit whose hold slack at FF on the release is under 5.4 ps in some mode, so
that a step as large as the largest seen (3.46 ps) leaves it at least
2 ps: 25 inputs, 100 edits in that section and 124 in all. Their setup
slack at SS on the release is 288 ps or more. Each new label's buffer
strength is the one whose nearest free spare, in the list's order, lies
closest to its register, so the stage takes the clusters on the north row
first (39 to 44 and 36 to 38), then the row below (31 to 33) and
cluster 27::

    hold_tret_61 is spare_41_buf4 (BUFx4_ASAP7_75t_L) at (137.619, 128.925) um, 32.2 um from the centroid of 2 cells
    ...
    hold_tret_64 is spare_44_buf4 (BUFx4_ASAP7_75t_L) at (200.475, 128.925) um, 93.0 um from the centroid of 2 cells
    hold_tret_55 is spare_31_buf2 (BUFx2_ASAP7_75t_L) at (54.243, 105.435) um, 84.9 um from the centroid of 2 cells
    77 nets routed again: ...
    detailed route, 0 violations
    398580 instances with their masters, locations and orientations unchanged
    11_metal, ss: setup WNS 10.1 ps, TNS 0.0 ps, hold WNS 17.6 ps
    11_metal, ff: setup WNS 303.1 ps, TNS 0.0 ps, hold WNS 6.5 ps

The stage took 34 minutes at eight routing threads, with the clean-clone
CI script running beside it. The metal-only check passed in both parts::

    PASS instance placement: master, location, orientation and status of 398580 instances
    info wiring: 66 of 57928 signal nets and 0 of 2 special nets differ in their wiring, 0 nets only in base, 31 only in result
    PASS odb part: odb: 0 failed
    PASS gds part: gds: 0 failed, 309.2 s
    check_metal_only: 0 of 2 parts failed

Of the 77 nets routed, 31 are new and 46 existed, so 20 other nets differ
in their wiring. The trial's sign-off, with the command of ``make
trial-signoff``::

    PASS  frozen       11 of 11 items passed, 421 s
    PASS  equiv        6 of 6 items passed, 1354 s
    PASS  electrical   31 of 31 items passed, 1636 s
    PASS  slack        105 of 105 items passed, 1646 s
    PASS  rtl          6 of 6 items passed, 2538 s
    SIGNOFF PASS tps-idcode2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

===================================  ===========  ==============  ==============
figure                               release      2nd attempt     3rd attempt
===================================  ===========  ==============  ==============
setup, worst (ps)                    +10.16       +10.16          +10.15
hold, worst (ps)                     +1.72        +4.82           +4.91
hold at FF, repaired inputs (ps)     -            +20.8 to +31.8  +19.4 to +77.5
setup at SS, repaired inputs (ps)    288 or more  241 to 265      167 to 267
endpoints under 5 ps of hold, shift  1            2               1
spares taken                         -            11              31
nets routed by the stage             -            27              77
wire length (um)                     393,105      393,433         396,053
power (mW, estimate)                 72.19        72.19           72.25
===================================  ===========  ==============  ==============

The reference register was ``u_req_issue.gen_entry[0].gen_phase[0].result[2]``
at 169.9 ps in shift mode, 1.9 ps earlier than on the release, and the
worst hold is now +4.9 ps on ``tret_data[17]``, an input that had 7.2 ps on
the release and no buffer. The farthest buffers put a detour of up to about 190 um (twice the
93 um from register to spare) into their input's path, which took the least setup slack of a repaired
input to 167 ps, still above the 164 ps of the release's worst input from
the texture unit. The unrepaired inputs from 5.4 ps up keep the margin
that the threshold gives them and no more; a step larger than 3.46 ps has
not been seen but is not excluded.

``--record`` wrote the third attempt's figures under ``tps-idcode2`` in
``runs/signoff.csv``, and they are committed with this record. The trial is
not released, and release 1.1 keeps IDCODE version 1. The thin margin stays
in the release itself: its inputs from the texture unit keep 1.7 ps (func)
and 3.4 ps (shift) of hold at FF, so a later metal change must expect to
repair them as this one did.

The second and third sign-offs ran the command of ``make trial-signoff``
directly, not through make, because make would first have run the ECO
stage's second round on R18's build again: that round had passed its input
on by a copy that kept the input's date in whole seconds, so ``10_eco``
looked older than ``10_eco_1``. The metal-only stage's own make runs did
rerun that round first, which wrote the same files again (the copies equal
``10_eco_1`` byte for byte). The stage now dates its copies when it writes
them.
