R17 IDCODE trial: a metal-only change
=====================================

The trial changes the TAP's IDCODE version field from 1 to 2 as a metal
respin would, on R17's routed database (``10_eco``, commit a1488c0). It is
not released: the RTL of the repository keeps version 1. The stage, the
check and the trial ran on the files that commit dc5d399 holds.

Steps
-----

``make trial-source trial-synth`` copied the RTL and the benches and applied
``eco/idcode_version_2.patch``, which sets ``IDCODE_VERSION`` of ``tps`` to
4'd2 and the benches' expected IDCODE to 32'h2A5C5001, and synthesized the
copy by the main flow's rule (55,038 cells against the release's 54,508:
ABC maps the changed constant and its cone differently). ``signoff run
signoff/tps_idcode2.toml --only lock,design,bench,mutants,coverage`` on the
copy passed 5 of 5 checks (bench 16 of 16 items with the new IDCODE).

``make metal-eco`` applied ``eco/idcode_version_2.eco`` (24 edits) to R17's
``10_eco``::

    capture_first is spare_03_nor2_1 (NOR2x1_ASAP7_75t_L) at (138.780, 13.635) um, 13.7 um from the centroid of 2 cells
    instruction_upper is spare_03_nand2_0 (NAND2x1_ASAP7_75t_L) at (138.348, 13.365) um, 14.8 um from the centroid of 2 cells
    capture_rest is spare_03_nand2_1 (NAND2x1_ASAP7_75t_L) at (137.970, 13.635) um, 6.9 um from the centroid of 2 cells
    capture_idcode is spare_03_nor2_0 (NOR2x1_ASAP7_75t_L) at (138.132, 13.905) um, 0.4 um from the centroid of 2 cells
    version_bit28 is spare_03_oa21 (OA21x2_ASAP7_75t_L) at (138.375, 13.095) um, 10.8 um from the centroid of 4 cells
    version_bit29 is spare_03_ao21 (AO21x1_ASAP7_75t_L) at (138.618, 13.905) um, 10.2 um from the centroid of 4 cells
    14 nets routed again: _00354_ _01511_ _01512_ _01513_ _09374_ _10659_ _10660_ capture_first_Y capture_idcode_Y capture_rest_Y instruction_upper_Y spare_03_low version_bit28_Y version_bit29_Y
    detailed route, 0 violations
    398583 instances with their masters, locations and orientations unchanged
    11_metal, ss: setup WNS -23.5 ps, TNS -229.1 ps, hold WNS 17.6 ps
    11_metal, ff: setup WNS 301.2 ps, TNS 0.0 ps, hold WNS 5.3 ps

The edits build the capture of IDCODE (Capture-DR with instruction 0001)
from the TAP flops' inverted outputs, clear bit 28 and set bit 29 of the
data register's next state on that capture, and leave every other bit's
logic as synthesized. The stage took 36 minutes with eight routing threads,
most of it in the router's pin access and its passes over the whole block.
The slack is the base's to the tenth of a picosecond: the base misses
setup (R17), and the edit adds no path of its own near the limit.

Metal-only check
----------------

``TPS_BASE_DIR=build/tps TPS_RESULT_DIR=build/tps_idcode2
TPS_RESULT_STAGE=11_metal flow/check_metal_only.sh``::

    PASS instance names: 398583 in base (11 BLOCK, 57190 CORE, 338066 CORE_SPACER, 185 CORE_TIEHIGH, 45 CORE_TIELOW, 3086 CORE_WELLTAP), 398583 in result, 398583 in both
    PASS instance placement: master, location, orientation and status of 398583 instances
    info wiring: 8 of 57927 signal nets and 0 of 2 special nets differ in their wiring, 0 nets only in base, 6 only in result
    PASS odb part: odb: 0 failed
    PASS gds part: gds: 0 failed, 438.1 s
    check_metal_only: 0 of 2 parts failed

The GDS part compared every cell of both files on all 42 layers, the
placed instances, each base layer flat over the block (FEOL, the middle of
line up to V0, outlines and die area) and the placed cells' own M1, M2 and
V1 flat without the top's wiring.

``tests/metal_only/run.sh`` on a rehearsal base (R17's ``9_final`` streamed
by the flow's rule) made a result with ``spare_00_inv_0`` moved by one site
and one with a new inverter placed beside it; the check failed on both (18
and 21 failed items, among them instance placement or instance names in the
database and the instances in the GDS), so the test passed. A first
rehearsal whose base GDS had been streamed from a linked DEF in another
folder lost its vias (the technology file's LEF paths count from the DEF's
folder), and the check failed on every base layer, as it should on a base
that differs.

Sign-off of the trial
---------------------

``make trial-signoff`` (``signoff run signoff/tps_idcode2.toml`` with the
copy's source, build and final stage, on its own ``--out``) gave::

    SIGNOFF FAIL tps-idcode2 (not signed off): 28 passed; failed: slack, record; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       11 of 11 items passed
            ports, clock_tree, placement, base_layers, pins, pin_order, outline: 0 changes
            layer/V7, layer/M8, layer/V8, layer/M9: 0 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  goals        6 of 6 items passed
            cells_added, cells_removed, cells_resized, cells_moved: 0 (at most 0)
    FAIL  slack        101 of 105 items passed
            fail setup/func/SS: -0.023467 ns (at least 0), gen_lane[0].u_lane.s3_sub$_DFF_P_/QN to gen_lane[0].u_lane.result_reg[18]$_SDFF_PP0_/D
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for tps-idcode2: run once with --record, and commit it

Equivalence with the netlist synthesized from the changed RTL and the rtl
check against the changed RTL passed, as did the bench, gate-level
simulation, LVS, DRC (66 windows), routing and every other check. The
frozen check found no change to ports, clock tree, placement, base layers,
pins or outline, and none on the grid's layers above the signal routing.

Two items failed. Slack is R17's miss of 23.5 ps at SS, on the same lane 0
path, which the metal change neither causes nor can mend. The record check
needs a recorded row for the trial's configuration, which this first run
did not write (it ran without ``--record``). The trial therefore has no
SIGNOFF PASS: it shows the change to be metal-only and equivalent to the
changed RTL, and it must be run again on a release 1.1 database that meets
setup, once with ``--record``.