# Archerfish-BIN

Archerfish-BIN (`afbin`) is the lens-matched multi-viewport primitive binner of a headset GPU.
It takes clip-space triangles, projects each into up to eight lens-matched viewports (four
quadrants per eye), and sorts them into per-bin lists that it releases to the rasterizer at
batch end. It is one flat ASAP7 block with a 1.1 GHz core clock (`clk`) and a 100 MHz APB
clock (`pclk`): 384.912 x 174.960 um, 39 SRAM macros, 122,189 cells after routing.

Release 1.0 is **signed off**: `make signoff` on a clean checkout of commit 861a947, with
build/ empty, rebuilt synthesis, the layout to GDS and extraction, passed the project's seven
layout checks and ended `SIGNOFF PASS` (run r11_release, runs/r11_release/signoff.txt).
Commits after 861a947 add the equivalence jobs' fix, the hand-off views, CI steps, the
overview picture, documents and run records. They also:
- change the printed text of two check scripts;
- move the router calls of the route and ECO stages into one procedure (the rebuilt layout
  is byte-identical, run r12_rebuild);
- run the views' SDC writer in openroad;
- add bench steps for five interface rules, and lane unit-bench runs with pairs that are
  not their primitive's last (sign-off's source checks on the new bench: run b01_bench).

The RTL, the constraints and the sign-off configuration are as they were at 861a947.

![Layout of release 1.0: macros in blue, standard cells in grey by density, the clk trunk in orange](doc/layout.png)

The picture shows the layout of run r11_release: the input FIFO and the plane table on the
west edge, the lane's logic in the west half, the viewport tables, chunk pools and record
store in five pairs of macro columns to the east, each pair facing its writers across a
15 um channel, and the routed nets of the clock tree above its leaves. `make overview`
draws it from the final DEF (flow/overview.py).

## Targets and results

Figures come from run r11_release: `make signoff` on a clean checkout of commit 861a947,
with build/ empty (runs/r11_release, runs/signoff.csv). Its layout is byte-identical to run
r10 (runs/README.rst) from synthesis to the final stage.

| Target | Aim | Measured | Source |
|---|---|---|---|
| Core clock | 909 ps (1.1 GHz) at SS | setup slack +18.4 ps at SS; slack 36 of 36 items in both modes | sign-off slack |
| Hold | met at FF | +9.1 ps at FF | sign-off slack |
| Cells | about 85,000 | 103,734 standard cells and 39 macros synthesised (17,351 flops), 122,189 cells after routing | sign-off size; flow |
| Macros | 40 at 2 lanes | 39 at 1 lane | flow |
| Outline | 2.2:1 at 63 % | die 384.912 x 174.960 um (67,344 um2, goal at most 67,345), 2.2000:1; 62.7 % at the floorplan, 65.2 % final | goals; `make outline` |
| SLVT share | at most 25 % | 20.62 % of cells | `make slvt-share` |
| Hold buffers | under 7 % of cell area | 2.40 % | `make hold-buffers` |
| First append | at most 30 cycles | 30 (27 for the first issued pair) | goals (bench) |
| Pairs per lane per 1,000 cycles | at least 320 | 333 | goals (bench) |
| clk insertion | at most 380 ps | 291.9 to 339.1 ps at SS, 192.0 to 233.3 at FF, 227.1 to 268.8 at TT | `make clock-report` (runs/r11_release/clock_report.rst) |
| clk skew | at most 60 ps | 47.1 ps at SS, 41.4 at FF, 41.7 at TT, without derates | `make clock-report` |
| Router violations | 0 | 0 in the flow; sign-off routing 5 of 5 items (0 violations, 0 shorts, 0 opens, nothing above M7) | flow; sign-off routing |
| DRC | no class beyond a stock block's | pass, 258 rules | sign-off drc |
| LVS | clean | 0 shorts, 0 opens of 132,264 nets | sign-off lvs |
| IR drop | at most 3 % | 0.78 % on VDD, 0.76 % on VSS | sign-off ir |
| Coverage | 90 % | lines 1396 of 1396, branches 631 of 631 (the same in run b01_bench, new bench steps) | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 26 of 30 (3 more proved equivalent), 19 of 20; run b01_bench: 27 of 30 (4 equivalent), 19 of 20 | sign-off mutants |
| Gate-level runs | every run, both netlists | 24 of 24 (also in run b01_bench) | sign-off gatesim |
| Equivalence | eqcheck exit 0 | synthesised netlist 209 s, final netlist 202 s, exit 0 (run r10, byte-identical netlists) | `make eqcheck-synth eqcheck-final` |
| Power | (estimate) | 251.3 mW on the workload run at TT | sign-off power |

## Release 1.0

- Release 1.0 is commit 861a947. Its figures come from run r11_release (`make signoff` on a
  clean checkout, build/ empty, 8 threads for the flow, `-j 4` for sign-off, 07:13 to 10:07
  UTC on 2026-12-25). The verdict is `SIGNOFF PASS`, and `make signoff` reported 8 passed, 0
  failed (the seven project checks and the whole sign-off run).
- runs/r11_release holds its excerpt (`signoff.txt`), clock report, router violation table
  and pictures; runs/signoff.csv holds its 18 recorded figures.
- The hand-off views are built from its database with `make views VIEWS_FROM=...`. With the
  SDC writer of commit 249ee9b (openroad on the netlist view, as sign-off times the layout),
  `make views-check` passes 12 of 12 checks on it (GDS, LEF, both netlists, SPEF, the three
  Liberty models, func and shift at SS, FF and TT), and each check fails on its corrupted
  copy in `make views-bad-inputs` (11 of 11).
- `signoff run signoff/afbin.toml --release` on the same database ended: `SIGNOFF PASS afbin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`
  (runs/r11_release/release_verdict.txt).

## Closed and open

Closed:
- Specification (doc/specification.rst), interface (doc/interface.rst), integration notes
  (doc/integration.rst), floorplan and clock plan (doc/floorplan.rst), design review
  (doc/design_review.rst), reference model (53 unit tests pass).
- RTL of every unit at full size; unit benches pass for the lane (bit-exact, 160,006 pairs),
  walker, admission, crossbar, writers, release and output buffer. The 12 bench runs pass in
  Verilator and in poppy, with the macro probes.
- The lane unit bench sends whole primitives of 0 to 8 pairs in three of its eight runs
  (seeds 6 to 8, about 20,000 pairs each, 15,524 to 15,557 of them not their primitive's
  last, 40 % of the primitives with end of batch). Every result matches the model, and end
  of batch appears only on a primitive's last pair. tests/unit/lane/bad_last.sh shows the
  bench fail on a wrong expectation and on a lane copy that ignores the last-pair mark.
- Interface rules where requests meet: steps of the runs `flush`, `commit` and `resets`
  check a flush and an end of batch in one cycle, a flush and a commit in one CTRL write,
  reads in the cycle a snapshot arrives, `rst_n` across a flush write and a primitive taken
  just before `rst_n` (doc/interface.rst, section Meeting requests). tests/bench/bad_rules.sh
  shows each step fail on a forbidden outcome.
- Hand-off views: `make views-check` passes 12 of 12 on the release database (section
  Release 1.0).
- The second design review's cases: SR-5 (an APB reset behind a held lane) failed on the
  frozen RTL and passes since commit 41b0096; SR-6 (whole-viewport box, corner bin only,
  behind a rejected pair) measures 30 cycles against 30.
- Whole sign-off of release 1.0: SIGNOFF PASS, 28 checks pass (table above).
- SRAM pin access: the router's 2,569 violations of run r07 (2,281 at the
  `fakeregfile_128x64` pin edges, where vias into the pins came 21 nm from the macros' own
  M4 supply bars) went to 0 with a V4 keep-out along the pin edges, pin centres half a track
  off the M5 grid, gaps between stacked and back-to-back macros, and blockages over those
  slits (runs/README.rst, runs r08 to r10). The VDD-to-VSS short of r07 was the router's.
- Clock: skew 77.2 ps at SS in r07 to 47.1 ps, with the trunk's spacing rule taken off and
  a balance step in the ECO on extracted wires (flow/clock_balance.tcl).
- Equivalence: eqcheck proves the synthesised and the final netlists equal to the RTL (exit
  0, about 3.5 minutes each); make test runs both and shows the job fails on a netlist with
  one gate changed.
- CI (`make test`) judges the built layout with signoff's own checks and runs eqcheck, the
  floorplan check and the four-state reset runs (section Use).

Open:
- CI time: the aim is 30 minutes. `.ci/run` took 106 min on this machine (commit 1fa2d02,
  section Use), and the last CI run on record 107 min; the limit is 180. The layout to GDS
  and the layout sign-off checks take 46 min of it. signoff/pending row `ci_time`.
- Mutant survivors (run r11_release): 8 (`u_zr.top_b` matters only when 1/w' is infinite
  or NaN, which sets outcode N, so the pair is extended or rejected and its record never
  carries it); 16 and 102 (extra reads of a chunk pool and of an even head/tail table, whose
  data the writer and the release use only in the cycle after their own reads); 28 (a
  head/tail write half a cycle early, whose only same-cycle reader takes the bypass word);
  17 (equivalent: an infinite input takes the power-of-two branch and gives the same signed
  zero; its proof passed on run r07 and did not finish in this run). The macro probes
  (tb/afbin_probes.sv) catch 16, 28 and 102 in `make bench`; sign-off's bench may not reach
  inside the design, so its mutants check does not count them. The bench with the
  interface-rule steps leaves the same survivors (run b01_bench).
- The cell count, 103,734 standard cells at synthesis, is 22 % over the planned 85,000.
- One interface rule has no check (doc/interface.rst, section Rules without a check): a
  configuration write while busy, which the specification forbids and gives no response at
  the ports.
- `rast_ready` reaches the load enables of 273 flops through one gate; its port setup slack
  is the least of the core ports (43.8 ps at SS in run r10, from a query outside sign-off).
- duplicates: the reset runs' bench repeats the top bench's APB tasks.

## Use

Tools the project needs: the machine's synthesis, layout, simulation and equivalence tools
(gatesyn, laypnr, poppy, eqcheck; tools/README.rst names their versions and commands),
OpenROAD and OpenSTA, Verilator, KLayout's Python module, ImageMagick for the overview
picture, Python 3, and `signoff`, which is the project's sign-off. Only SIGNOFF PASS is
signed off.

- `make test` is the test command of CI (`.ci/run`). Every step runs, a failed one too; a
  step that fails today is named in tests/known_misses.txt with its reason (none today).
  Each step prints its time, and the last line the total. Times below are those printed by
  `.ci/run` on a clean checkout of commit 1fa2d02 with build/ empty and an empty HOME, on
  this machine (15 cores, 47 GB), 17:29 to 19:15 UTC on 2026-12-25: 21 steps passed, 0
  failed, 6,358 s (106 min) in all.

  | Step | What it runs | Time |
  |---|---|---|
  | `model-test`, `unit-test` | 53 unit tests of the reference model; unit benches of the lane (with `bad_last.sh`), front end and back end | 5 s, 289 s |
  | `bench`, `bench-tests` | the 12 bench runs in poppy with the macro probes; the probes, the latency limit and the interface-rule steps on bad inputs | 25 s, 113 s |
  | `signoff-sources` | `signoff --only lock,design,bench,coverage,mutants -j 4` | 666 s |
  | `synth`, `eqcheck-synth`, `eqcheck-test` | synthesis; eqcheck on its netlist and on a copy with one gate changed | 39 s, 158 s, 229 s |
  | `final`, `eqcheck-final` | the layout to GDS; eqcheck on the final netlist | 651 s, 148 s |
  | `signoff-early` | `signoff --early` on the final DEF: sdc, constrained, exceptions | 395 s |
  | `signoff-layout` | `signoff --only placement,macros,grid,routing,slack,bench,goals -j 8`; goals needs the die area of placement and the bench's figures | 2,094 s |
  | `hold-buffers`, `slvt-share`, `outline`, `clock-report` | the project's layout checks | 44 s |
  | `scan-test`, `layout-test` | scan flush of the 16 chains; the judges on bad inputs | 779 s, 580 s |
  | `floorplan-check`, `floorplan-test`, `reset-x` | floorplan and scan targets, on 22 bad inputs; four-state reset runs | 9 s, 127 s, 7 s |

  The last CI run on record, of the tree before the goals moved to `signoff-layout`, took
  6,392 s (107 min) and failed only on the goals. The aim is 30 minutes and the limit 180:
  the layout to GDS and the layout sign-off checks alone take 46 minutes here
  (signoff/pending row `ci_time`).
- `make final` builds the layout in build/afbin/ at 8 threads (651 s in the `.ci/run` of
  commit 1fa2d02). Every stage is redone only when the content of its inputs changes.
- `make signoff` builds the layout, runs the project's checks (clock report, hold-buffer
  share, SLVT share, outline, scan flush, floorplan check, four-state reset runs) and the
  whole `signoff run signoff/afbin.toml -j 4 --record` (about 2 h 20 min here, about 30 GB
  of memory at its peak), and fails if any of them fails.
- `make views` writes the hand-off views into build/afbin/views/, and `make views-check`
  reads each back with an open tool (doc/integration.rst, section Hand-off views):

  | File | Contents |
  |---|---|
  | `afbin.gds` | the final GDS with the kit's cells; the 39 macros are empty cells of their masters, since the kit has no drawn SRAM layout |
  | `afbin.lef` | abstract: 813 pins on their edges (M4 west and east, M5 north and south), VDD and VSS on the M7 straps, M1 to M7 blocked |
  | `afbin_SS.lib`, `afbin_FF.lib`, `afbin_TT.lib` | timing models of the functional mode, each written in a session of its own, from constraints without `set_driving_cell` |
  | `afbin.v`, `afbin_physical.v` | final netlist without and with fill, taps and supply pins |
  | `afbin.spef` | parasitics of the platform's one set of extraction rules, which serves every corner |
  | `afbin_func.sdc`, `afbin_shift.sdc` | constraints of each mode, self-contained, port delays as numbers |

  None of these files is committed.

## RTL freeze

The RTL is frozen at commit 3d739fd. A later RTL change needs a reason from a report, a
review or a failing test. Three changes followed:
- Commit dbb8dd0 builds the test-mode reset mux of `afbin_dft` from instantiated AO22x1
  cells, because the crossings check of the whole sign-off on run r05 found `rst_n` at the
  unit reset registers through a term that synthesis had added.
- Commit eb08f34 packs the slots of the crossbar's `order` array, because the rtl check of
  the whole sign-off on run r07 paired its bits in reverse. The netlist does not change.
- Commit 41b0096 adds a commit-busy bit to the status snapshot, because the bench run
  `commit` (the second design review's case 5, an APB reset behind a held lane) failed in
  both simulators: 48 PLANE writes landed in the buffer that a held pair still read.

The outline comes from the frozen RTL (run r05): 15,899 um2 of cells after the scan swap,
24,694 um2 of macros and 333 um2 of taps over a core of 64,944 um2 (380.592 x 170.64 um)
give 63.0%; the die is 384.912 x 174.96 um (67,344 um2), 2.2:1, the locked goal
`die_area_um2`. flow/config.tcl fixes it (`fp_frozen_die`), so later netlists keep it: run
r11_release starts at 62.7%.

## Size

Two lanes synthesised to 155,194 cells (a lane is about 48,000 cells and its walker about
17,300), so `NUM_LANES` is 1, which comes nearest the planned 85,000. The first one-lane
synthesis gave 90,371 cells (commit 0b0f068). The latency cut (commit 4578bed) added two
edge-product units to the lane and 16 bin testers to the walker; the RTL of release 1.0
synthesises to 103,773 cells. One lane takes one pair per 3 cycles, so the locked goal of
320 pairs per lane per 1,000 cycles applies unchanged.

## Layout of the tree

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, package `afbin_pkg` |
| model/ | bit-exact reference model and its unit tests, vector generator |
| tb/ | top-level bench, macro probes, macro simulation models |
| tests/cases/ | the bench's stimulus and expectation files, written by model/gen_vectors.py |
| tests/unit/ | unit benches of the lane, front end and back end |
| tests/scan/, tests/layout/, tests/reset/, tests/views/, tests/bench/ | scan flush, layout judges and floorplan check on bad inputs, four-state reset runs, view checks on bad inputs, bench limit and interface-rule steps on bad inputs |
| flow/ | constraints (`afbin.sdc`), the layout stages, the clock balance, the views in flow/views/, the layout checks in flow/checks/ |
| tools/ | synthesis script, equivalence jobs and tool commands (tools/README.rst) |
| doc/ | specification, interface, integration, floorplan, design review |
| signoff/ | sign-off configuration, locked limits, pending items |
| runs/ | run table and records, pictures, clock reports, router violation tables, sign-off excerpts |
