# Archerfish-BIN

Archerfish-BIN (`afbin`) is the lens-matched multi-viewport primitive binner of a headset GPU.
It takes clip-space triangles, projects each into up to eight lens-matched viewports (four
quadrants per eye), and sorts them into per-bin lists that it releases to the rasterizer at
batch end. It is one flat ASAP7 block with a 1.1 GHz core clock (`clk`) and a 100 MHz APB
clock (`pclk`): 384.912 x 174.960 um, 39 SRAM macros, 122,284 cells after routing.

Release 1.1 is **signed off**: `make signoff` on a clean checkout of commit 9497454, with
build/ empty, rebuilt synthesis, the layout to GDS and extraction, passed the project's seven
layout checks and ended `SIGNOFF PASS` (run r14_release, runs/r14_release/signoff.txt), and
`signoff run --release` on its database passed the release bars. Release 1.1 gives every SRAM
clock pin a clock gate that opens only for the macro's access: power on the bench's workload
run falls from 251.3 mW (release 1.0) to 96.9 mW at TT, against the goal of at most 125 mW.
Release 1.0 stays listed with its commit (section Release 1.0).

Commits after 9497454 add the power-by-class script and the busy-scene power run, run records
(with the patch of run r15_pclk_gate, which main does not apply), documents and the README; the
RTL, the constraints, the flow and the sign-off configuration are as they were at 9497454.

![Layout of release 1.1: macros in blue, standard cells in grey by density, the clk pin and the top levels of its tree in red, deeper branches in orange](doc/layout.png)

The picture shows the layout of run r14_release: the input FIFO and the plane table on the
west edge, the lane's logic in the west half, the viewport tables, chunk pools and record
store in five pairs of macro columns to the east, each pair facing its writers across a
15 um channel. The `clk` pin sits at the south-west corner; the root buffer and the first four
levels of the tree (red) carry the clock north-east to the middle of the die, and the deeper
branches above the leaves (orange) fan out from there. `make overview` draws it from the final
DEF (flow/overview.py).

## Targets and results

Figures come from run r14_release: `make signoff` on a clean checkout of commit 9497454, with
build/ empty (runs/r14_release, runs/signoff.csv). Its layout equals that of run r13_gated
byte for byte (runs/README.rst).

| Target | Aim | Measured | Source |
|---|---|---|---|
| Core clock | 909 ps (1.1 GHz) at SS | setup slack +15.8 ps at SS; slack 36 of 36 items in both modes | sign-off slack |
| Hold | met at FF | +8.6 ps at FF | sign-off slack |
| Power | at most 125 mW on the workload run (goal `power_mw`) | 96.9 mW at TT (251.3 in release 1.0) | sign-off power, goals |
| Cells | about 85,000 | 105,085 standard cells and 39 macros synthesised (17,351 flops), 122,284 cells after routing | sign-off size; flow |
| Macros | 40 at 2 lanes | 39 at 1 lane, 56 SRAM clock gates | flow |
| Outline | 2.2:1 at 63 % | die 384.912 x 174.960 um (67,344 um2, goal at most 67,345), 2.2000:1; 62.9 % at the floorplan, 65.1 % final | goals; `make outline` |
| SLVT share | at most 25 % | 16.77 % of cells | `make slvt-share` |
| Hold buffers | under 7 % of cell area | 2.18 % | `make hold-buffers` |
| First append | at most 30 cycles | 30 | goals (bench) |
| Pairs per lane per 1,000 cycles | at least 320 | 333 | goals (bench) |
| clk insertion | at most 380 ps | 300.6 to 356.7 ps at SS, 199.2 to 243.3 at FF, 234.2 to 280.9 at TT | `make clock-report` (runs/r14_release/clock_report.rst) |
| clk skew | at most 60 ps | 56.1 ps at SS, 44.1 at FF, 46.7 at TT, without derates | `make clock-report` |
| Router violations | 0 | 0 in the flow; sign-off routing 5 of 5 items (0 violations, 0 shorts, 0 opens of 132,259 signal nets, nothing above M7) | flow; sign-off routing |
| DRC | no class beyond a stock block's | pass, 258 rules | sign-off drc |
| LVS | clean | 0 shorts, 0 opens of 132,261 nets | sign-off lvs |
| IR drop | at most 3 % | 0.34 % on VDD, 0.46 % on VSS (0.78 and 0.76 in release 1.0) | sign-off ir |
| Coverage | 90 % | lines 1396 of 1396, branches 631 of 631 | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 27 of 30 (4 more proved equivalent), 19 of 20 | sign-off mutants |
| Gate-level runs | every run, both netlists | 24 of 24 | sign-off gatesim |
| Equivalence | eqcheck exit 0 | synthesised netlist 185 s (run r13_gated, same netlist), final netlist 97 s (run r14_release), exit 0 | `make eqcheck-synth eqcheck-final` |

## Release 1.1

- Release 1.1 is commit 9497454. Its figures come from run r14_release (`make signoff` on a
  clean checkout, build/ empty, 8 threads for the flow, `-j 4` for sign-off, 00:29 to 02:39 UTC on 2026-12-26).
  The verdict is `SIGNOFF PASS`, and `make signoff` reported 8 passed, 0 failed (the seven
  project checks and the whole sign-off run). runs/r14_release holds its excerpt
  (`signoff.txt`), clock report, power tables and pictures; runs/signoff.csv holds its
  recorded figures.
- `signoff run signoff/afbin.toml -j 6 --release` on the same database (02:34 to 04:15 UTC,
  after the `--record` run) ended: `SIGNOFF PASS afbin: 29 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults`; its record check compares 20 figures with
  runs/signoff.csv (runs/r14_release/release_verdict.txt).
- The hand-off views were rebuilt from that database with `make views VIEWS_FROM=...` and
  `make views-check` passes 12 of 12 checks on them (GDS, LEF, both netlists, SPEF, the three
  Liberty models, func and shift at SS, FF and TT).

### What changed

The reason is the power report of release 1.0: 168.2 mW of its 206.1 mW of instance power was
in the 39 macros, because every SRAM clock pin toggled every `clk` cycle and the kit's Liberty
charges 1.345 pJ per clock edge whether the macro is enabled or not, while the workload
enables the macros in 0 to 49 % of cycles.
- RTL (commit 6abed7a): each RAM wrapper (`afbin_ram_*`) holds one gate for each macro clock
  pin, 56 in all (55 on `clk`, the plane table's write clock on `pclk`), so the macro instance
  paths are unchanged. The gate is a wrapper of its own, `afbin_icg_ram` on
  `ICGx8DC_ASAP7_75t_SL`. Its enable is the macro's access at that edge (chip select, read
  enable or write enable) ORed with the domain's synchronised reset; SE is `scan_en`.
  Nothing changes at the ports (doc/interface.rst). In the layout the tree builder resized
  the plane table's write gate on `pclk` (section Closed and open); the 55 gates on `clk`
  are the instantiated cell.
- Clock tree (commit e8609cc): the clock-tree stage takes the gates' clock inputs off `clk`
  before the builder runs, places each gate at its macro's pin edge and hangs it on the
  ungated tree net that its measured delay calls for; the ECO's balance step may move a gate
  to another net but never resizes it (doc/floorplan.rst, section Clocking).
- The enable paths were read at placement (run r13_gated: worst slack into a gate's enable
  137.2 ps, the even head/tail table of viewport 1) and on the final layout (run r14_release:
  24.7 ps at SS, the even head/tail table of viewport 0, in a query with the flow's parasitics
  outside sign-off): none failed, so every enable is
  the exact access and none is registered.

### Power before and after

Sign-off's power check on the workload run at TT, split by runs/power_by_class.py
(runs/r11_release/power_by_class.rst and runs/r14_release/power_by_class.rst). The fixed
figure is the limits' assumption of 1.5 mW per 256-word macro and 0.8 mW per smaller one.

| Class | Release 1.0 (r11_release), mW | Release 1.1 (r14_release), mW |
|---|---|---|
| Input FIFO | 6.20 | 1.39 |
| Plane table | 3.40 | 1.73 |
| Head/tail tables | 96.78 | 5.70 |
| Chunk pools | 49.41 | 3.22 |
| Record banks | 12.40 | 2.79 |
| Flops behind clock gates | 13.27 | 13.10 |
| Flops on the ungated tree | 2.62 | 2.62 |
| Clock buffers | 9.48 | 8.41 |
| SRAM clock gates | none | 0.20 |
| Clock gates | 2.14 | 2.11 |
| Other logic | 10.42 | 10.44 |
| Instance total | 206.11 | 51.70 |
| of it leakage | 5.40 | 5.34 |
| Fixed per-macro figure | 45.20 | 45.20 |
| Sum | 251.31 | 96.90 |

The macros' clocks now rise only with an access (or a reset): on the workload of run
r14_release the input FIFO pins rise in 18.8 % of `clk` cycles, the plane table's read pin in
51.6 %, the head/tail tables in 2.4 to 9.8 %, the chunk pools in 2.4 % (reset cycles only) and
the record banks in 14.2 to 23.4 %, against 100 % in release 1.0. The macros' own instance
power falls from 168.2 mW to 14.8 mW, 5.0 mW of it leakage.

### A busier scene

The workload uses viewports 0 and 4 and no chunk pool. The bench run `dr02_dr03` is the one
run that appends in all eight viewports and writes chunks into every viewport's pools (35
chunks, 2,675 appends). `make power-busy POWER_FROM=...` simulates that run on the final
netlist of release 1.1 in the simulator, reads the activity into OpenSTA at TT with the flow's
parasitics, and splits the result with the same script (runs/r14_release/power_busy.rst; an own
run outside sign-off on the final netlist of run r14_release, 870 s). It gives 88.1 mW: macros 12.3 mW (record banks 3.16, head/tail tables 5.03, chunk pools 2.73, plane table 0.91, FIFO 0.46), flops 14.25, clock buffers 8.37, clock gates 2.24, other logic 5.73 and the fixed 45.2. The figure averages the whole
run of 12,942 cycles, including its configuration and quiet phases, so it is no peak figure. The
same method on the workload, on the final netlist of run r11_release (release 1.0), gave
251.68 mW against sign-off's 251.31 mW (runs/r11_release/power_workload_own.rst); the
difference comes from the flow's parasitics (6.6 % more net capacitance than sign-off's own
extraction).

### The next classes

With the gates in, the largest classes on the workload (run r14_release) are the limits' fixed
45.2 mW per-macro figure, which no design change moves, then:
- flops behind open clock gates, 13.10 mW (15,187 flops): their gates follow each unit's
  own enable, and the lane's pipeline gate, which holds most of the lane's 9,934 flops, is
  open whenever the lane advances, 88.7 % of the time on the workload (its enable's duty in
  sign-off's activity);
- other logic, 10.44 mW;
- clock buffers, 8.41 mW (1,006 cells): the tree takes SLVT buffers because LVT ones gave
  363 to 386 ps of insertion against the 380 ps limit (doc/floorplan.rst);
- flops on the ungated tree, 2.62 mW (2,164 flops, 406 of them on `pclk`): they load every
  cycle and have no enable to gate on.
None of these has a fix at its cause that keeps every target without a new pipeline design of
the lane, and the goal is met with 28.1 mW to spare, so they are left as they are.

## Release 1.0

- Release 1.0 is commit 861a947, signed off in run r11_release (`make signoff` on a clean
  checkout, build/ empty, 07:13 to 10:07 UTC on 2026-12-25): `SIGNOFF PASS`, 28 checks pass;
  setup +18.4 ps at SS, hold +9.1 ps at FF, skew 47.1 ps at SS, power 251.3 mW on the
  workload run at TT. runs/r11_release holds its excerpt, clock report, power table and
  pictures.
- `signoff run signoff/afbin.toml --release` on its database ended: `SIGNOFF PASS afbin: 29
  passed; not applicable: frozen, antenna, rebuilt, levels, faults`
  (runs/r11_release/release_verdict.txt). Its views passed `make views-check` 12 of 12 with
  the SDC writer of commit 249ee9b.

## Closed and open

Closed:
- Specification (doc/specification.rst), interface (doc/interface.rst), integration notes
  (doc/integration.rst), floorplan and clock plan (doc/floorplan.rst), design review
  (doc/design_review.rst), reference model (53 unit tests pass).
- RTL of every unit at full size; unit benches pass for the lane (bit-exact, 160,006 pairs),
  walker, admission, crossbar, writers, release, output buffer and the RAM wrappers. The 12
  bench runs pass in Verilator and in poppy, with the macro probes.
- SRAM clock gating (release 1.1): power on the workload 96.9 mW against the goal of 125 mW
  (section Release 1.1). The RAM wrapper unit bench (tests/unit/ram) checks on every macro
  clock pin that an edge comes in every cycle with an access, a reset or scan shift and in
  no other (about 22,000 accesses and 21,000 idle cycles a pin on `clk`, 44,000 cycles),
  and that read data holds while the clock stops; tests/unit/ram/bad_gate.sh shows it fail
  on seven bad wrappers (an enable stuck open, an access dropped, the reset term dropped, a
  late edge, a read enable stuck at 1).
- Macro probes for gated ports (tests/probes/afbin_probes.sv): the locked probe file
  (tb/afbin_probes.sv) judges each head/tail table's reads on its read clock and takes a
  write clock edge without a read clock edge as a fault, which the gated design does by
  intent (3,266 faults in the workload run alone). `make bench` therefore binds the new
  probes: the same read and write-back rules at the wrapper on the ungated `clk`, the same
  pool probe, and a check of each port's clock edges against its enable.
  tests/probes/probes_test.sh shows the probes stop each of 10 planted faults and pass the
  legal case; the locked probe test still passes in `make bench-tests`.
- The review findings of release 1.1: PR-01 (a gate strong enough for a macro clock pin)
  and PR-02 (the gates at the pin edges on the ungated tree), with their runs in
  doc/design_review.rst.
- The lane unit bench sends whole primitives of 0 to 8 pairs in three of its eight runs;
  end of batch appears only on a primitive's last pair (tests/unit/lane/bad_last.sh).
- Interface rules where requests meet: steps of the runs `flush`, `commit` and `resets`
  (doc/interface.rst, section Meeting requests); tests/bench/bad_rules.sh shows each step
  fail on a forbidden outcome.
- Hand-off views: `make views-check` passes 12 of 12 on the release 1.1 database.
- SRAM pin access, clock balance and equivalence as in release 1.0 (runs/README.rst, runs
  r08 to r11_release); eqcheck proves the synthesised and final netlists of release 1.1
  equal to the RTL.

Open:
- The plane table's write gate (on `pclk`) is not held at its size in the release 1.1
  layout: the clock-tree builder resized it to `ICGx2_ASAP7_75t_SL` and put a
  `BUFx16f_ASAP7_75t_SL` behind it, because the stage holds the gates only after the `pclk`
  tree is built. The 55 gates on `clk` are the instantiated `ICGx8DC_ASAP7_75t_SL`. The pin
  arrives at 130.1 ps at SS among the `pclk` flops, and sign-off's clocks and electrical
  checks pass. The fix (take that gate off `pclk` before the builder too, and hold it) is not
  in release 1.1: as a patch of the clock-tree stage (runs/r15_pclk_gate/cts.diff) it built a
  layout with all 56 gates at `ICGx8DC_ASAP7_75t_SL`, setup +3.3 ps at SS and hold +6.9 ps at
  FF in the flow and a passing clock report, with no sign-off run (run r15_pclk_gate).
  signoff/pending row `pclk_sram_gate`.
- CI time: the aim is 30 minutes and the limit 180. `.ci/run` took 106 min on this machine
  on commit 1fa2d02 (release 1.0's flow). Release 1.1 adds the power check to
  `signoff-layout` (1,200 s in run r13_gated, beside nine other checks at `-j 8`), the RAM
  wrapper bench and its bad-wrapper runs (about 90 s) and the gated probe test (under a
  minute), so about 125 min is expected; no `.ci/run` of release 1.1 was timed in this
  session. signoff/pending row `ci_time`.
- Mutant survivors (run r14_release): 27 of 30 caught (4 more proved equivalent) and 19 of 20. Survivor 8 (`u_zr.top_b` matters only when 1/w' is infinite or NaN, which sets outcode N, so the pair is extended or rejected and its record never carries it). Survivor 17 (a chunk pool's `ce_in` stuck at 1 at the macro pin): the pool's clock gate still opens only for an access or a reset, so the macro sees the stuck pin only at reset edges, where a read's data is never used. Survivor 29 (the reset term of the FIFO's high macro gate inverted, so the gate opens in every cycle out of reset): it changes power alone, since the macro ignores edges without `ce_in`; this is the gate-enable mutant that the locked bench can't see, and the RAM wrapper bench's stuck-open case fails on the same fault. Survivor 102 (an extra read of viewport 3's even head/tail table, whose data the writer and the release use only in the cycle after their own reads): the gated probes in `make bench` stop it with a read without write-back. Sign-off's bench may not reach inside the design, so its mutants check counts neither the probes nor the unit bench.
- The busy-scene figure comes from an own run with the flow's parasitics, outside
  sign-off; sign-off times power on the locked workload alone.
- The cell count, 105,085 standard cells at synthesis, is 24 % over the planned 85,000.
- One interface rule has no check (doc/interface.rst, section Rules without a check): a
  configuration write while busy, which the specification forbids and gives no response at
  the ports.
- `rast_ready` reaches the load enables of 273 flops through one gate; its port setup slack
  is the least of the core ports (43.8 ps at SS in run r10, from a query outside sign-off).
- duplicates: the reset runs' bench repeats the top bench's APB tasks; the gated probes and
  their test repeat the locked probe file's package, pool probe and harness shapes, since
  tb/ is locked; the RAM wrapper bench repeats one checker block for each of its five
  wrappers; the SLVT gate model repeats the lane bench's ICGx1 model under another cell name.
  The scan flush and the busy-scene run take their Verilator cell models from one writer,
  tools/cells.py (the kit's TT Liberty; flops, latches and clock gates from its ff, latch and
  clock-gate groups); its bad-input test is tests/scan/cells_bad.sh (make cells-bad-inputs, not
  a step of make test). An own busy-scene run with these models on the final netlist of run
  r14_release gave 88.09 mW, each class as before.

## Use

Tools the project needs: the machine's synthesis, layout, simulation and equivalence tools
(gatesyn, laypnr, poppy, eqcheck; tools/README.rst names their versions and commands),
OpenROAD and OpenSTA, Verilator, KLayout's Python module, ImageMagick for the overview
picture, Python 3, and `signoff`, which is the project's sign-off. Only SIGNOFF PASS is
signed off.

- `make test` is the test command of CI (`.ci/run`). Every step runs, a failed one too; a
  step that fails today is named in tests/known_misses.txt with its reason (none today).
  Each step prints its time, and the last line the total. Times below are those printed by
  `.ci/run` on a clean checkout of commit 1fa2d02 (release 1.0's design) with build/ empty
  and an empty HOME, on this machine (15 cores, 47 GB), 17:29 to 19:15 UTC on 2026-12-25:
  21 steps passed, 0 failed, 6,358 s (106 min) in all. Release 1.1 adds to three steps, as
  the table says; those additions were timed alone, not in a `.ci/run`.

  | Step | What it runs | Time |
  |---|---|---|
  | `model-test`, `unit-test` | 53 unit tests of the reference model; unit benches of the lane (with `bad_last.sh`), front end, back end and (release 1.1) the RAM wrappers with `bad_gate.sh` | 5 s, 289 s (release 1.1 adds about 90 s) |
  | `bench`, `bench-tests` | the 12 bench runs in poppy with the macro probes of tests/probes; the locked and the gated probes, the latency limit and the interface-rule steps on bad inputs | 25 s, 113 s (the gated probe test adds under a minute) |
  | `signoff-sources` | `signoff --only lock,design,bench,coverage,mutants -j 4` | 666 s |
  | `synth`, `eqcheck-synth`, `eqcheck-test` | synthesis; eqcheck on its netlist and on a copy with one gate changed | 39 s, 158 s, 229 s |
  | `final`, `eqcheck-final` | the layout to GDS; eqcheck on the final netlist | 651 s, 148 s |
  | `signoff-early` | `signoff --early` on the final DEF: sdc, constrained, exceptions | 395 s |
  | `signoff-layout` | `signoff --only placement,macros,grid,routing,slack,bench,power,goals -j 8`; goals needs the die area of placement, the power of the power check (release 1.1) and the bench's figures | 2,094 s without the power check |
  | `hold-buffers`, `slvt-share`, `outline`, `clock-report` | the project's layout checks | 44 s |
  | `scan-test`, `layout-test` | scan flush of the 16 chains; the judges on bad inputs | 779 s, 580 s |
  | `floorplan-check`, `floorplan-test`, `reset-x` | floorplan and scan targets, on 22 bad inputs; four-state reset runs | 9 s, 127 s, 7 s |

- `make final` builds the layout in build/afbin/ at 8 threads (651 s in the `.ci/run` of
  commit 1fa2d02, 12 min for release 1.1 in run r13_gated). Every stage is redone only when
  the content of its inputs, or the command with its thread count, changes: run every layout
  target at the same `THREADS`, or the stages are built again.
- `make signoff` builds the layout, runs the project's checks (clock report, hold-buffer
  share, SLVT share, outline, scan flush, floorplan check, four-state reset runs) and the
  whole `signoff run signoff/afbin.toml -j 4 --record` (1 h 42 min for release 1.1, about
  30 GB of memory at its peak), and fails if any of them fails.
- `python3 runs/power_by_class.py build/signoff/afbin` splits a sign-off power run by class
  (each macro kind, flops behind gates and on the ungated tree, clock buffers, SRAM clock
  gates, other gates, other logic) and gives each macro's clock and enable rates; it fails
  when its sum differs from sign-off's by more than 0.1 mW or when it can't read a pin.
  `make power-busy` gives the same table for the bench run `dr02_dr03` on the final netlist
  (about 15 min), `make power-workload` for the workload beside sign-off's, and
  `make power-bad-inputs` shows the script fail on nine bad inputs.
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
review or a failing test. Four changes followed:
- Commit dbb8dd0 builds the test-mode reset mux of `afbin_dft` from instantiated AO22x1
  cells, because the crossings check of the whole sign-off on run r05 found `rst_n` at the
  unit reset registers through a term that synthesis had added.
- Commit eb08f34 packs the slots of the crossbar's `order` array, because the rtl check of
  the whole sign-off on run r07 paired its bits in reverse. The netlist does not change.
- Commit 41b0096 adds a commit-busy bit to the status snapshot, because the bench run
  `commit` (the second design review's case 5, an APB reset behind a held lane) failed in
  both simulators: 48 PLANE writes landed in the buffer that a held pair still read.
- Commit 6abed7a (release 1.1) puts a clock gate on each SRAM clock pin inside the RAM
  wrappers, because the power report of release 1.0's sign-off (power/instances.tsv of its
  power check, split in runs/r11_release/power_by_class.rst) put 168.2 mW of the 206.1 mW of
  instance power in the macros, whose clock pins toggled every cycle.

The outline comes from the frozen RTL (run r05): 15,899 um2 of cells after the scan swap,
24,694 um2 of macros and 333 um2 of taps over a core of 64,944 um2 (380.592 x 170.64 um)
give 63.0%; the die is 384.912 x 174.96 um (67,344 um2), 2.2:1, the locked goal
`die_area_um2`. flow/config.tcl fixes it (`fp_frozen_die`), so later netlists keep it: run
r14_release starts at 62.9%.

## Size

Two lanes synthesised to 155,194 cells (a lane is about 48,000 cells and its walker about
17,300), so `NUM_LANES` is 1, which comes nearest the planned 85,000. The first one-lane
synthesis gave 90,371 cells (commit 0b0f068). The latency cut (commit 4578bed) added two
edge-product units to the lane and 16 bin testers to the walker; the RTL of release 1.0
synthesises to 103,773 cells and that of release 1.1 to 105,124 (56 SRAM clock gates, and a
mapping that differs throughout). One lane takes one pair per 3 cycles, so the locked goal of
320 pairs per lane per 1,000 cycles applies unchanged.

## Layout of the tree

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, package `afbin_pkg` |
| model/ | bit-exact reference model and its unit tests, vector generator |
| tb/ | top-level bench, macro probes of release 1.0, macro simulation models (locked as released) |
| tests/cases/ | the bench's stimulus and expectation files, written by model/gen_vectors.py |
| tests/unit/ | unit benches of the lane, front end, back end and RAM wrappers |
| tests/probes/, tests/models/ | macro probes for gated ports and their test; the SLVT clock gate's simulation model |
| tests/scan/, tests/layout/, tests/reset/, tests/views/, tests/bench/, tests/power/ | scan flush, layout judges and floorplan check on bad inputs, four-state reset runs, view checks on bad inputs, bench limit and interface-rule steps on bad inputs, power script on bad inputs |
| flow/ | constraints (`afbin.sdc`), the layout stages, the clock balance, the views in flow/views/, the layout checks in flow/checks/, the busy-scene power run in flow/power/ |
| tools/ | synthesis script, equivalence jobs and tool commands (tools/README.rst) |
| doc/ | specification, interface, integration, floorplan, design review |
| signoff/ | sign-off configuration, locked limits, pending items |
| runs/ | run table and records, pictures, clock reports, power tables, sign-off excerpts, the power-by-class script, the SRAM pin driver query (`sram_gate_drive.tcl`) |
