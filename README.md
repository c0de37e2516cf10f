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

The picture is the routed design of run R16 (banks in the east half, the
coefficient SRAMs on the south edge, the clock pin at the south-west corner).

## Status

Release 1.1 is not signed off yet, and release 1.0 (run R16, commit
7be5699) stays the signed-off release. Release 1.1 adds 45 clusters of spare
cells for metal-only ECOs (the specification's spare cells section), a
metal-only ECO stage with its own check (the metal-only changes section),
the IDCODE fields as parameters of `tps` with unchanged values, and a new
split of the clock tree's stage budget. Its first full run, R17 (a clean
clone of commit a1488c0, `make signoff` from an empty build folder), gave
SIGNOFF FAIL on setup slack alone: -23.5 ps at SS in four modes, on lane
0's result bits behind a placement buffer that drives 111 loads. The other
26 checks passed, equivalence with the synthesized netlist and the RTL
among them, and so did all six own checks, with the spares in place and 16
chains of 602 or 603 flops. The routed database missed by 4.4 ps, and each
of the ECO stage's two rounds made it worse (-15.1, then -23.5 ps): the
first routed that net again with slower wires, and the second split it for
slew while the stage held no parasitics for split nets, so its timing
repair saw +6.4 ps and did nothing (`runs/r17_release_attempt.rst`). The
cure is still open: release 1.1 needs a run whose ECO stage times the nets
it changes, or whose placement builds that net as a tree.

The block is signed off, and this is release 1.0. Run R16 (`make signoff`
in a clean clone, see below) gave SIGNOFF PASS with 27 checks passed in all
five modes at SS, TT and FF: slack, electrical, clocks, IR,
power, DRC, LVS, routing, placement, the grid, crossings, constraints,
equivalence with the synthesized netlist and the RTL, gate-level simulation
of all twelve bench runs, coverage and mutants. The own checks passed on the
same database: clock report, target check, floorplan check, and the netlist
simulations of scan shift through all 16 chains, the four-state reset check,
and the memory test and TAP with a clean pass and a failing macro. `signoff
run signoff/tps.toml --release` then passed 29 checks on the same build, the
lock and the recorded figures among them, and `make handoff` built the
package from it with every step passed (`runs/r16_release.rst`).
`signoff/pending` is empty. The RTL is frozen at commit a9f48db.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput at 4 lanes | ratio 998 or more (500 requests per 1,000 cycles) | ratio 1,000 | R16, 7be5699, `signoff` goals |
| standard cells | about 50,000 | 54,497 after synthesis, 56,701 routed | R16, 7be5699 |
| setup, all modes, SS/TT/FF | slack 0 | +7.7 ps | R16, 7be5699, `signoff` slack |
| hold, all modes, SS/TT/FF | slack 0 | +4.8 ps | R16, 7be5699, `signoff` slack |
| clock insertion from the pin | 350 ps at every corner, 20 ps of it kept in reserve | 315.4 ps at SS, 222.4 ps at FF (met, 34.6 ps of room at SS) | R16, 7be5699, own clock report |
| clock skew | 80 ps at every corner | 50.3 ps at SS, 36.5 ps at FF | R16, 7be5699, own clock report |
| trunk, pin to region tap | 0.68 ps/um | 0.57 ps/um | R16, 7be5699, own clock report |
| clock slew at TT | 60 ps | 46.4 ps, no pin over | R16, 7be5699, `signoff` clocks |
| SLVT share | 25% of cells | 10.0% | R16, 7be5699, own target check |
| utilization | 54% at the start | 53.4% at floorplan, 54.8% routed | R16, 7be5699, own target check |
| die area | 30,500 um2 | 30,485 um2 (213.84 x 142.56 um) | floorplan |
| static IR drop | 2.4% at workload power | VDD 2.01%, VSS 1.88% | R16, 7be5699, `signoff` ir (estimate) |
| power, sustained workload | | 71.6 mW (estimate) | R16, 7be5699, `signoff` power |
| scan | 16 chains within one flop | 16 chains of 602 or 603 flops, 103 lockup latches for 104 subtrees | R16, 7be5699, own target check |
| shader read latency | 4 cycles without contention | 3 cycles by design | bench |

Power and IR figures rest on the typical-only SRAM model and the stated
1.5 mW per macro, so they are estimates. The IR figure holds only for the
bump sites that the specification's power grid section gives (a 50 um grid
for each rail, VSS 25 um from VDD, centred on the block), which the
integration notes ask of the GPU's bump map.

R16 is the clone of run R15, a clean clone of commit de90c42, moved to
commit 7be5699 and run again with `make signoff`. That commit changes only
the ECO stage and the chain trace of the own checks, so make kept R15's
databases through routing, and its first ECO round wrote the same layout as
R15's ECO stage. The figures above come from R16 at commit 7be5699, and
`runs/signoff.csv` holds its recorded figures.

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

Release 1.1 so far (R17, commit a1488c0, and the stage and check after it):

- Spare cells. 45 clusters of 16 LVT cells (inverters, NAND2, NOR2, AO21,
  AO22, OA21, OA22, two buffers, a flop with and one without reset, and the
  two tie cells), 720 cells and 82.7 um2, placed by the floorplan stage
  before any repair, fixed and `dont_touch`. Utilization at the floorplan
  rose from 53.4% to 53.7% on the same outline, and the farthest point of
  any row lies 22.0 um from a cluster (limit 24 um). In R17 every spare
  survived to the routed database and its netlist, the 90 spare flops were
  balanced as clock sinks (9,841 sinks, insertion 318.3 ps at SS), sign-off
  equivalence with the synthesized netlist and the RTL passed, and the
  chains kept 16 lengths of 602 or 603 flops. The hand-off package of R17
  lists all 720 spares with master, location, orientation, cluster and
  state (`spare_cells.txt`, 630 spare gates and flops free).
- Metal-only ECO stage (`make metal-eco`). On R17's routed database the
  IDCODE version edit (`eco/idcode_version_2.eco`, 24 edits) took six free
  spares of cluster 03 next to the TAP, routed 14 nets again with no
  routing violation in 36 minutes at eight routing threads, and left every
  instance, master, location and orientation unchanged; the flow's
  extracted slack equals the base's at both corners.
- Metal-only check (`flow/check_metal_only.sh`). It passed on the trial
  against R17's database, in both parts, and on the rehearsal. It failed,
  as it must, on a result with a spare moved by one site and on one with an
  added inverter (`tests/metal_only/run.sh`).
- IDCODE trial (`make trial-source trial-synth metal-eco trial-signoff`,
  on R17's database). The metal-only check passed in both parts, and the
  trial's sign-off passed 28 checks: frozen (no change to ports, clock
  tree, placement, base layers, pins, outline or the grid's layers; no cell
  added, removed, resized or moved), equivalence with the netlist
  synthesized from the changed RTL, and the rtl check against the changed
  RTL among them. It failed on slack, the 23.5 ps that it inherits from
  R17, and on its record check, which needs a first run with `--record`
  (`runs/r17_idcode_trial.rst`). It is not released, and the RTL keeps
  IDCODE version 1.
- R17's routed database is pictured in `runs/tps_r17.png`.

Not covered, and known:

- The DRC deck samples windows of the die. R16's sign-off ran it on 66 of
  330, and a second draw of 66 (`--seed 2`, which may overlap the
  first) passed too. On R17's GDS the sign-off draw and two
  more (`--seed 2` and `--seed 3`) passed and covered 139 distinct windows
  of 330 (`flow/drc_windows.py`); the other 191 were not checked.
- Release 1.1 misses setup by 23.5 ps at SS (R17), as the status says.
- The clock tree's gate stage read 84.8 ps at SS in R17 against the 78 ps
  of the new split (74.8 ps against 50 ps in R16). The stages below the taps
  still met their 128 ps together and insertion kept the 20 ps reserve, but
  finding F2 is open.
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
ports: the shader read's second wait address (`tps_shader_read.v` line 93)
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
| `tests/metal_only/run.sh` | makes a result with a moved cell and one with an added cell from `build/tps/10_eco` and passes only if the metal-only check fails on both |
| `make trial-source trial-synth metal-eco trial-signoff` | the IDCODE version 2 trial: a patched copy of the RTL and benches (`eco/idcode_version_2.patch`), its synthesis, the metal-only change, and `signoff run signoff/tps_idcode2.toml` on the result |
| `$PYTHON_EXE flow/drc_windows.py GDS FOLDER...` | which of the die's 10 um windows the sign-off DRC draws in the given `drc` folders covered, and how many were never drawn |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make lane-test` | the lane against `model/lane.py` on 200,000 vectors |
| `make model` | the Murphi models of the tag, credit and task protocol and of the shader read port (outside CI) |

`build/` may be a link to a scratch folder. Every stage is redone when the
content of its inputs changes. A full `make signoff` took two hours and 25
minutes in R12, with eight routing threads, and the ECO stage's second round
added about 30 minutes in R16.

## Documents

`doc/specification.rst` (structure, floorplan, clocking, budgets, RTL
freeze), `doc/interface.rst` (ports, packets, ordering rules, resets),
`doc/tap.rst` (TAP register map and memory test), `doc/integration.rst`,
`doc/models.rst`, `doc/design_review.rst`. Run records are in `runs/`.
