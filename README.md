# tps: texture prefetch scheduler

`tps` is the non-dependent texture prefetch scheduler of one shader core of a
tile-based mobile GPU. Before a task's shader starts, it evaluates the texture
coordinates that depend only on interpolated varyings (A·dx + B·dy + C in FP32
for u and v of every pixel), sends those samples to the texture unit, and
holds the returned texels in eight result banks until the shader reads them.
It is built in ASAP7 at 900 MHz as one flat block of about 57,000 standard
cells and eleven `fakeram_256x64` SRAMs, with full scan and a memory test
behind an IEEE 1149.1 TAP.

![routed layout](runs/tps_final.png)

The picture is the routed design of run R21, release 1.2 (banks in the east
half, the coefficient SRAMs on the south edge, the clock pin at the
south-west corner).

## Status

Release 1.2 (run R21, commit b6e3d88) is the signed-off release. R21, a
clean clone built from an empty folder, gave SIGNOFF PASS with 28 checks in
all five modes at SS, TT and FF: slack (setup +21.0 ps, hold +5.3 ps),
clocks, electrical, IR, power, DRC, LVS, routing, placement, the grid,
crossings, constraints, equivalence with the synthesized netlist and the
RTL, gate-level simulation of all twelve bench runs, coverage and mutants.
The own checks passed on the same database: clock report, target check,
floorplan check (spare clusters included), and the netlist simulations of
scan shift through all 16 chains, the four-state reset check, and the
memory test and TAP with a clean pass and a failing macro.
`signoff run signoff/tps.toml --release` passed 29 checks on the same
build, the lock and the recorded figures among them, and `make handoff
TPS_RUN=R21` built the package from it with every step passed
(`runs/r21_release.rst`). `signoff/pending` is empty.

Release 1.2 carries three RTL mends, each with its failing bench test (the
specification's RTL freeze section): TEST_MODE and the instruction register
load on the falling edge of `tck`; shader reads and stray returns do not
hold off a memory test; a repeated texture return is a stray. It carries
four flow mends: the clock tree, routing, ECO and metal-only stages read
the constraints after their parasitics and stop when the port reference
differs (`flow/port_reference.tcl`); the views are written on propagated
clocks and the hand-off checks their arcs against the sign-off timing
(`flow/check_views.py`); the clock report holds the trunk to the
specification's 0.60 ps/um and each of its limits to that section; the
tree stage sizes the `tck` inverter of the falling-edge TAP registers, and
the clock report holds every register clock pin to 60 ps of slew at TT
(`tests/clock_slew/run.sh` shows that verdict fail without the sizing).
Release 1.1 (run R18, commit e725f1c) and release 1.0 (run R16, commit
7be5699) are the releases before it.

| release | run | commit | sign-off | setup | hold | power | what it adds |
|---|---|---|---|---|---|---|---|
| 1.2 | R21 | b6e3d88 | SIGNOFF PASS, 28 checks; `--release` 29 checks | +21.0 ps | +5.3 ps | 72.4 mW (estimate) | TAP update edge, memory test start, repeated returns, port reference in the flow, views on propagated clocks, `tck` inverter sized |
| 1.1 | R18 | e725f1c | SIGNOFF PASS, 27 checks; `--release` 29 checks | +10.2 ps | +1.7 ps | 72.2 mW (estimate) | spare cells, metal-only ECO stage and its check, IDCODE fields as parameters |
| 1.0 | R16 | 7be5699 | SIGNOFF PASS, 27 checks; `--release` 29 checks | +7.7 ps | +4.8 ps | 71.6 mW (estimate) | |

The RTL is frozen at commit a9f48db, apart from the IDCODE fields made
parameters with their values unchanged (release 1.1) and the three mends of
release 1.2 (commits 2b1100f and 8bbf6a3).

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput at 4 lanes | ratio 998 or more (500 requests per 1,000 cycles) | ratio 1,000 | R21, b6e3d88, `signoff` goals |
| standard cells | about 50,000 | 54,721 after synthesis, 57,635 routed (720 spare cells among them) | R21, b6e3d88 |
| setup, all modes, SS/TT/FF | slack 0 | +21.0 ps | R21, b6e3d88, `signoff` slack |
| hold, all modes, SS/TT/FF | slack 0 | +5.3 ps | R21, b6e3d88, `signoff` slack |
| clock insertion from the pin | 350 ps at every corner, 20 ps of it kept in reserve | 314.5 ps at SS, 222.3 ps at FF (met, 35.5 ps of room at SS) | R21, b6e3d88, own clock report |
| clock skew | 80 ps at every corner | 49.3 ps at SS, 36.7 ps at FF | R21, b6e3d88, own clock report |
| trunk, pin to region tap | 0.60 ps/um | 0.57 ps/um over 334.3 um | R21, b6e3d88, own clock report |
| clock slew at TT | 60 ps | 50.2 ps on the 9,977 flop and latch clock pins (`signoff` clocks); 58.6 ps at the SRAM `u_bank5` (own clock report, estimate) | R21, b6e3d88 |
| SLVT share | 25% of cells | 10.7% | R21, b6e3d88, own target check |
| utilization | 54% at the start | 53.9% (floorplan check: synthesized cells at scan size and macros), 55.4% routed | R21, b6e3d88, own floorplan and target checks |
| die area | 30,500 um2 | 30,485 um2 (213.84 x 142.56 um) | floorplan |
| static IR drop | 2.4% at workload power | VDD 1.87%, VSS 1.88% | R21, b6e3d88, `signoff` ir (estimate) |
| power, sustained workload | | 72.4 mW (estimate) | R21, b6e3d88, `signoff` power |
| scan | 16 chains within one flop | 16 chains of 602 or 603 flops, 105 lockup latches for 106 subtrees | R21, b6e3d88, own target check |
| spare cells | 1% to 2% of the standard cells, every row within 24 um of a cluster | 720 cells (1.2% of the 57,635 routed), 45 clusters, farthest row point 22.0 um | R21, b6e3d88, own floorplan check |
| shader read latency | 4 cycles without contention | 3 cycles by design | bench |

Power and IR figures rest on the typical-only SRAM model and the stated
1.5 mW per macro, so they are estimates. The IR figure holds only for the
bump sites that the specification's power grid section gives (a 50 um grid
for each rail, VSS 25 um from VDD, centred on the block), which the
integration notes ask of the GPU's bump map. The targets table's figures
come from R21 at commit b6e3d88 (`runs/r21_release.rst`), and
`runs/signoff.csv` holds R21's recorded figures.

What changed since the first full passes (R07, R09), each at its cause:

- Clock tree (R10 to R15). The hub buffer drove all eight branches as one
  star, and global routing, which puts a clock net on the lowest layers of
  its range, had taken the whole trunk down to M4 and M5. Each branch now has
  its own driver at the hub, the trunk and the nets from every gate and tap
  to its leaves route as the only clock nets on M6 and M7, a single leaf
  level (clusters that overlap no macro) replaces the stock tree's two or
  three, and pads never go on a shared net. The trunk rule keeps the minimum
  width with double spacing, since a double-width jog broke M6.W.3 and M7.W.3
  (R12). A lockup latch is placed beside the subtree whose clock it takes; a
  latch placed midway to the next subtree was the latest sink (R15).
  Insertion at SS fell from 476.2 ps (R09) to 315.4 ps (R16).
- Power grid (R11). Rails on the edge of the macro grid's halo had no via
  stacks and rows beside a macro halo were fed from one side; the macro grid
  lost its halo and M5 straps now stand every 5.4 um. The bump sites follow a
  stated rule. The drop fell from VDD 3.00% and VSS 4.65% (R09) to
  VDD 2.01% and VSS 1.88% (R16).
- ECO (R12, R15). Scan inputs get a buffer beside their pins. The ECO stage
  routes the neighbours of every touched pin again, falls back to routing
  every net when a pin has no access point (DRT-1231), and runs a second
  round on the first round's extracted parasitics, which mends any slack that
  the first round's routing broke (R15 missed hold by 1.9 ps at FF).
- The hand-off package (`make handoff`) holds stand-alone SDCs per mode and
  corner, each read back in a fresh OpenSTA session and compared with the
  original constraints. Built from R16's database it passed every step (30
  files, 0 of 2034 timing figures different in each of the ten SDC files).

Release 1.1 (R18, commit e725f1c):

- Spare cells. 45 clusters of 16 LVT cells (inverters, NAND2, NOR2, AO21,
  AO22, OA21, OA22, two buffers, a flop with and one without reset, and the
  two tie cells), 720 cells and 82.7 um2, placed by the floorplan stage
  before any repair, fixed and `dont_touch`. Utilization at the floorplan
  rose from 53.4% to 53.7% on the same outline, and the farthest point of
  any row lies 22.0 um from a cluster (limit 24 um). In R18 all 720 spares
  are in the routed database, its netlist and both hand-off netlists
  (instances counted by name), the 90 spare flops were
  balanced as clock sinks (9,841 sinks, insertion 319.7 ps at SS), sign-off
  equivalence with the synthesized netlist and the RTL passed, and the
  chains kept 16 lengths of 602 or 603 flops. The hand-off package lists
  all 720 spares with master, location, orientation, cluster and state
  (`spare_cells.txt`).
- ECO stage. A net of more than 32 loads whose driver's slack is under the
  repair's 5 ps margin is split in two by location, the far half behind a
  new buffer fed from the driver's input; a round that leaves the worst
  slack below its input's is rejected and its input passed on. R17 missed
  setup by 23.5 ps because each of its two rounds made a 111-load net
  slower; on a copy of R17's routed database the split took that miss from
  -4.4 ps to +6.4 ps in one round, and in R18 the same split took the
  routed +0.8 ps to +10.2 ps (`runs/r17_release_attempt.rst`,
  `runs/r18_release.rst`).
- Metal-only ECO stage (`make metal-eco`). On R18's routed database the
  IDCODE version edit (`eco/idcode_version_2.eco`, 24 edits) took six free
  spares of cluster 03 next to the TAP, the same as on R17's, routed 14
  nets again with no routing violation, and left all 398,580 instances,
  masters, locations and orientations unchanged; the flow's extracted slack
  equals the base's at both corners. With the hold repair added (124
  edits) it took 31 spares and routed 77 nets, again without a violation.
- Metal-only check (`flow/check_metal_only.sh`). It passed in both parts
  on the trial against R18's database: the same 398,580 instances with the
  same masters, locations and orientations, and a GDS unchanged on every
  base layer and inside every cell. It failed, as it must, on a result with
  a spare moved by one site and on one with an added inverter
  (`tests/metal_only/run.sh`, run on R17's database).
- IDCODE trial (`make trial-source trial-synth metal-eco trial-signoff`,
  on R18's database). With the version change alone, the metal-only check
  passed and the trial's sign-off passed 27 checks, among them frozen (no
  cell added, removed, resized or moved; ports, clock tree, placement, base
  layers and the grid's layers unchanged), equivalence with the netlist
  synthesized from the changed RTL and the rtl check against the changed
  RTL, but missed hold by 0.042 ps at FF in shift mode on the input
  `tret_data[85]`: the sign-off's reference register for the port budget
  moved 3.4 ps earlier after the rerouting, and that input had only +3.4 ps
  on the release. A second attempt buffered the five worst inputs and
  passed only because the reference moved back. The edit list now puts a
  spare buffer in front of each of the 25 inputs from the texture unit
  whose hold at FF on the release is under 5.4 ps, so that a step as large
  as the largest seen (3.46 ps) leaves at least 2 ps (100 more edits,
  buffers from thirteen clusters). With it the metal-only check passed in
  both parts and the trial gave SIGNOFF PASS with 28 checks, setup
  +10.2 ps and hold +4.9 ps (the repaired inputs +19.4 to +77.5 ps).
  The trial is not released, and the RTL keeps IDCODE version 1
  (`runs/r18_idcode_trial.rst`).
- The clock tree's gate and leaf stages have one budget of 128 ps (the
  specification's clock tree section), since the latest subtree, and with
  it the share between the gate's wire and the leaves' wires, changes from
  run to run. R18's latest path took 85.1 ps and 41.1 ps, 126.2 ps in all,
  and R21's 76.9 ps and 37.4 ps, 114.3 ps.
  The gate's wire that spans its subtree, the cause of the long gate stage,
  is not removed.

Not covered, and known:

- The SRAM clock pins of the lower bank row face the 1.2 um between the
  two bank rows, where no cell stands, so their own clock buffers stand up
  to 30 um away and their wires run on the lower layers. In R21
  `u_bank5`'s pin read 58.6 ps at TT against the clock report's 60 ps, and
  in R20, whose tree stage gave the same tree, 63.2 ps: the margin of 1.4 ps
  comes from the router's detail, and the next run may miss it. The clock
  mark put on these nets in R21 does not lift them to M6 and M7, because
  global routing keeps a net into a clock pin on the signal layers. A trial
  with the lower row upside down (R22, commit b16987e, not adopted) moved
  the pins to face rows and took the worst clock pin to 39.2 ps; it also
  gave SIGNOFF PASS and passed every own check, but left 17.3 ps of
  insertion room at SS with 31.1 ps of balance pads on the latest path,
  which the specification's clock tree section rules out
  (`runs/r22_bank_row_trial.rst`). The sign-off command's
  clocks check does not count SRAM pins (9,977 of the 9,988 register clock
  pins), and the figure rests on the typical-only SRAM model, so it is an
  estimate.
- The IDCODE trial's patch and edit list (`eco/`, `make trial-source
  trial-synth metal-eco trial-signoff`) were made for R18's database and
  run at commit de2d318 with that database; they do not apply to release
  1.2's RTL and layout, and stay outside the build and CI.
- The bench cannot tell the falling-edge load of the instruction register
  from the earlier rising-edge load at the ports; only TEST_MODE's edge has
  a test (`tap_update_edge`).
- A metal change moves the sign-off's port reference register by a few
  picoseconds (up to 3.46 ps in the IDCODE trial on R18, where the
  reference in shift mode lay between 168.4 and 171.8 ps). Release 1.2's
  least hold slack at FF is +5.3 ps, so every input from the texture unit
  keeps at least that; release 1.1 had 1.7 ps on `tret_data[85]`. A step
  larger than 5.3 ps has not been seen but is not excluded.
- The DRC deck samples windows of the die. On R21's GDS only the sign-off
  draw ran, 66 of 330 windows. On R18's GDS the sign-off draw and four more
  (`--seed 2` to `--seed 5`) passed and covered 174 distinct windows of 330
  (`flow/drc_windows.py`); no run has checked the other 156.
- The flow repeats a run only up to the scan stitch: R18 and R17 had the
  same synthesized netlist and scan-stitched database byte for byte, but
  the tree stage's legalization
  mirrored one instance more in R18, and the routed databases differ
  (+0.8 ps against -4.4 ps at SS). R20 and R21 had tree stage logs equal
  line for line and routed databases that differ (+20.7 against +21.0 ps).
  A later run of the same commit may end with other figures.
- The ECO stage's rejection of a round that worsens the worst slack has
  not yet run: no round of R18 to R21, or of the trial on R17's database,
  was worse than its input.
- R18's ECO round routed the whole block again after a pin without an
  access point (DRT-1231), as the stage's fallback does; that took about an
  hour of its run time.
- Every slack that touches an SRAM rests on the typical-only
  `fakeram_256x64` views with a derate, so it is an estimate, as are the
  power and IR figures.

The limits file's `cells = 100000` is a ceiling, not the planned size: it
stands at twice the requirements' estimate of about 50,000 cells because
synthesis settings alone move the count by half. The limits file also bounds
the die area at 30,500 um2 (the 54% starting utilization of the synthesized
cell and macro area on the 3:2 outline); the die of 213.84 x 142.56 um
(30,485 um2) meets it.

The bench lets two control mutants survive, and both look equivalent at the
ports: the shader read's second wait address (`tps_shader_read.v` line 92)
is never reached, because a read enters the skid only behind a read that
has just lost arbitration, and a loser always wins next (shown with a formal
proof of the unit with its arbiter, and by the shader read model), and the
quad-valid term of the front end's idle flag is covered by the slot count
(no difference within 21 cycles in a bounded proof, the full proof did not
finish).

## Building and testing

Tools: the `signoff` command (the project's sign-off, required),
OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys, Verilator, Icarus
Verilog, KLayout, Python 3, and Debian's `rumur` for `make model`.

| command | what it does |
|---|---|
| `make test` | the CI run: `signoff run signoff/tps.toml --only lock,design,bench,mutants,coverage` beside the flow through placement, then the floorplan check and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, power grid, scan flop swap and placement into `build/tps/` |
| `make route` | scan stitch, clock tree, routing and the final database |
| `make signoff` | everything to GDS and the hand-off views, then `signoff run signoff/tps.toml --record` and the own checks (`flow/own_checks.sh`): clock report, target check, floorplan check on the routed database, and the netlist simulations in `tests/netlist` |
| `make views` | GDS, abstract LEF, Liberty for SS and FF (one session each), netlist, SPEF and the mode SDCs in `build/tps/views/` |
| `make handoff TPS_RUN=name` | the package for the top level in `build/tps/handoff/` from the final database, its views and the sign-off report: GDS, LEF, Liberty, netlists, SPEF, one stand-alone SDC per mode and corner (each read back alone in OpenSTA), timing and IR reports, scan chain order, TAP register map and a MANIFEST |
| `make metal-eco` | the metal-only ECO stage: applies the edit list `TPS_ECO_EDITS` (default `eco/idcode_version_2.eco`) to `build/tps/10_eco` with spare cells that are already placed, routes only the touched nets and writes `11_metal` with its GDS to `TPS_ECO_BUILD` (default `build/tps_idcode2`); the edit format is in `eco/README.rst` |
| `TPS_BASE_DIR=build/tps TPS_RESULT_DIR=build/tps_idcode2 TPS_RESULT_STAGE=11_metal flow/check_metal_only.sh` | the metal-only check: the same instances, masters, locations and orientations in both databases, and a GDS unchanged on every base layer and inside every cell |
| `tests/clock_slew/run.sh` | sets the `tck` inverter of the falling-edge TAP registers in `build/tps/10_eco` back to `INVx1` and passes only if the clock report then fails on its clock slew verdict alone |
| `tests/metal_only/run.sh` | makes a result with a moved cell and one with an added cell from `build/tps/10_eco` and passes only if the metal-only check fails on both |
| `make trial-source trial-synth metal-eco trial-signoff` | the IDCODE version 2 trial: a patched copy of the RTL and benches (`eco/idcode_version_2.patch`), its synthesis, the metal-only change, and `signoff run signoff/tps_idcode2.toml` on the result |
| `$PYTHON_EXE flow/drc_windows.py GDS FOLDER...` | which of the die's 10 um windows the sign-off DRC draws in the given `drc` folders covered, and how many were never drawn |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make lane-test` | the lane against `model/lane.py` on 200,000 vectors |
| `make model` | the Murphi models of the tag, credit and task protocol and of the shader read port (outside CI) |

`build/` may be a link to a scratch folder. Every stage is redone when the
content of its inputs changes. A full `make signoff` took three hours and 46
minutes in R18 with eight routing threads (about an hour of it in the ECO
round's full reroute after DRT-1231), and `make handoff` another 37 minutes.
On a faster 15-core machine R21's flow took an hour to the views, its
sign-off 35 minutes beside another run, and the hand-off 11 minutes.

## Documents

`doc/specification.rst` (structure, floorplan, clocking, budgets, RTL
freeze), `doc/interface.rst` (ports, packets, ordering rules, resets),
`doc/tap.rst` (TAP register map and memory test), `doc/integration.rst`,
`doc/models.rst`, `doc/design_review.rst`. Run records are in `runs/`.
