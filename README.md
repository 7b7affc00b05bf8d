# Archerfish-BIN

Archerfish-BIN (`afbin`) is the lens-matched multi-viewport primitive binner of a headset GPU.
It takes clip-space triangles, projects each into up to eight lens-matched viewports (four
quadrants per eye), and sorts them into per-bin lists that it releases to the rasterizer at
batch end. It is one flat ASAP7 block with a 1.1 GHz core clock (`clk`) and a 100 MHz APB
clock (`pclk`): 384.912 x 174.960 um, 39 SRAM macros, 125,881 cells after routing (2,244 of
them spare cells).

Release 1.3 is **signed off**: `make signoff` on a clean checkout of commit c724063, with
build/ empty, rebuilt synthesis, the layout to GDS and extraction, passed the project's eight
layout checks and ended `SIGNOFF PASS` (run r20_release, runs/r20_release/signoff.txt), and
`signoff run --release` on its database passed the release bars (section Release 1.3).
Release 1.3 mends four faults of the input FIFO and the latency probe: each flush request
gives its own token, the FIFO fills while the lane reads, and the probe is armed by a
PROBE_ID write alone and times only its first match. Releases 1.2, 1.1 and 1.0 stay listed
with their commits.

Commits after c724063 add run records, unit-bench clean-ups, documents and the README, and
the latency run's culled-pair cases. The RTL, the constraints and the flow are as they were
at c724063, so main rebuilds the layout of release 1.3. With the culled-pair cases the
latency run measures 48 cycles against the first-append goal of 30: the goal is missed and
stands open (section Closed and open), so a whole sign-off of main ends `SIGNOFF OPEN` with
that one item.

![Layout of release 1.3: macros in blue, standard cells in grey by density, the clk pin and the top levels of its tree in red, deeper branches in orange](doc/layout.png)

The picture shows the layout of run r20_release (release 1.3): the input FIFO and the plane
table on the west edge, the lane's logic in the west half, the viewport tables, chunk pools
and record store in five pairs of macro columns to the east, each pair facing its writers
across a 15 um channel. The `clk` pin sits at the south-west corner; the root buffer and the
first four levels of the tree (red) carry the clock north-east to the middle of the die, and
the deeper branches above the leaves (orange) fan out from there. `make overview` draws it
from the final DEF (flow/overview.py).

## Targets and results

Figures come from run r20_release: `make signoff` on a clean checkout of commit c724063, with
build/ empty (runs/r20_release, runs/signoff.csv). Its layout equals that of run r19_fifo byte
for byte (runs/README.rst). The first-append row also gives the latency run of main, whose
culled-pair cases came after the release.

| Target | Aim | Measured | Source |
|---|---|---|---|
| Core clock | 909 ps (1.1 GHz) at SS | setup slack +19.9 ps at SS; slack 36 of 36 items in both modes | sign-off slack |
| Hold | met at FF | +8.5 ps at FF | sign-off slack |
| Power | at most 125 mW on the workload run (goal `power_mw`) | 96.7 mW at TT (96.9 in releases 1.1 and 1.2, 251.3 in release 1.0) | sign-off power, goals |
| Cells | about 85,000 | 105,521 standard cells and 39 macros synthesised (17,386 flops), 125,881 cells after routing, 2,244 of them spares | sign-off size; flow |
| Macros | 40 at 2 lanes | 39 at 1 lane, 56 SRAM clock gates, all `ICGx8DC_ASAP7_75t_SL` | flow |
| Spare cells | about 125 clusters, about 1.7 % of cell area, every standard cell within 15 um | 132 clusters, 2,244 cells, 302.2 um2 (1.71 % of 17,680 um2); at most 13.0 um | `make spare-report` (runs/r20_release/spares.rst) |
| Outline | 2.2:1 at 63 % | die 384.912 x 174.960 um (67,344 um2, goal at most 67,345), 2.2000:1; 63.0 % at the floorplan, 65.8 % final | goals; `make outline` |
| SLVT share | at most 25 % | 15.88 % of cells | `make slvt-share` |
| Hold buffers | under 7 % of cell area | 2.97 % | `make hold-buffers` |
| First append | at most 30 cycles | **missed**: 48 on the latency run of main (`signoff run --only bench --record` on commit a1926ac); behind k culled pairs of its own on the lane (masks 0x80 to 0xFF) a one-bin primitive takes 25 + 3k cycles and a larger one 27 + 3k, 48 at k = 7; 30 on the latency run of release 1.3, which had no such case | goals (bench); signoff/pending |
| Pairs per lane per 1,000 cycles | at least 320 | 333 | goals (bench) |
| clk insertion | at most 380 ps | 302.6 to 355.7 ps at SS, 202.7 to 245.2 at FF, 238.8 to 282.8 at TT | `make clock-report` (runs/r20_release/clock_report.rst) |
| clk skew | at most 60 ps | 53.2 ps at SS, 42.5 at FF, 44.1 at TT, without derates | `make clock-report` |
| Router violations | 0 | 0 in the flow; sign-off routing 5 of 5 items | flow; sign-off routing |
| DRC | no class beyond a stock block's | pass, 3 of 3 items | sign-off drc |
| LVS | clean | 7 of 7 items, 0 opens of 134,027 nets | sign-off lvs |
| IR drop | at most 3 % | 0.44 % on VDD, 0.38 % on VSS (0.32 and 0.33 in release 1.2) | sign-off ir |
| Coverage | 90 % | lines 1405 of 1405, branches 631 of 631 | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 27 of 30 (3 more proved equivalent, 1 set aside), 19 of 20; survivors 8, 17, 29 and 102, as in release 1.1 | sign-off mutants |
| Gate-level runs | every run, both netlists | 24 of 24 | sign-off gatesim |
| Equivalence | eqcheck exit 0 | synthesised netlist exit 0 in 77 s, final netlist exit 0 in 73 s, on the database of run r20_release (03:22 to 03:25 UTC on 2026-12-27) | `make eqcheck-synth eqcheck-final` |

## Release 1.3

- Release 1.3 is commit c724063. Its figures come from run r20_release (`make signoff` on a
  clean checkout, build/ empty, 8 threads for the flow, `-j 4` for sign-off, 01:41 to 03:09
  UTC on 2026-12-27, 88 min; the whole sign-off 02:03 to 03:09). The verdict is `SIGNOFF PASS
  afbin: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`, and
  `make signoff` reported `signoff: 9 passed, 0 failed` (the eight project checks and the
  whole sign-off run). runs/r20_release holds its excerpt (`signoff.txt`), clock report, spare
  report, power table and pictures; runs/signoff.csv holds its recorded figures, but for
  `bench_first_append_cycles`, which `signoff run signoff/afbin.toml --only bench --record` on
  main renewed to 48 from the latency run with its culled-pair cases (commit a1926ac).
- `signoff run signoff/afbin.toml --release -j 4` on the same database (03:21 to 04:37 UTC, after
  the `--record` run) ended: `SIGNOFF PASS afbin: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults`; its record check compares 20 figures with the release's
  runs/signoff.csv (runs/r20_release/release_verdict.txt).
- The hand-off views were rebuilt from that database with `make views` in the same checkout:
  `make views-check` passes 12 of 12 checks (GDS, LEF, both netlists, SPEF, the three Liberty
  models, func and shift at SS, FF and TT), and `make views-bad-inputs` shows 11 of 11 bad
  views fail (runs/r20_release/views_check.txt).
- eqcheck on the same database: synthesised netlist exit 0 in 77 s, final netlist exit 0 in
  73 s.
- Synthesis and every layout stage of the release run gave files byte-identical to the scratch
  run r19_fifo (`1_synth.v`, `6_final.def`).
- The metal-only ECO trial's patch (runs/r16_eco_trial/neutral.patch) and `make
  spare-eco-test`, which runs it, name nets of the release 1.2 database. They run at commit
  8a0efe0 on the layout of release 1.2 (commit 37acc16); the layout of release 1.3 has other
  net names, so neither is run on it, and neither is a step of the build or of CI.

### What changed

RTL, each change for a failing test (section RTL freeze), with the unit-bench checks that fail
on the RTL of release 1.2 and pass on this one:
- Flush requests (`afbin_ifq`): each request gives its own token. A 32-bit count of waiting
  requests replaces the one flag, which merged a request that came while a token waited for a
  full FIFO into that token. FIFO unit bench, check `flush_while_full`: four requests 20
  cycles apart on a full FIFO gave 2 tokens, now 4.
- FIFO fill (`afbin_ifq`): while the macro output holds an entry, the next entry goes to the
  macros in any free cycle in which the replicator is not ready or was not ready the cycle
  before. Before, an entry went to the macros only while they held one, or in the second
  cycle that the output blocked the hold flop, so at the lane's rate the macros never held
  more than one entry. Check `burst_lane_rate`: 40 primitives at one read in 3 cycles took
  115 cycles, now 62 (with the replicator taking one primitive every n cycles the FIFO takes
  n - 2 in n, 2 in 3 at the lane's rate). The checks `sustained`, `two_of_three` and
  `full_rate_after_stalls` still pass: a one-cycle stall puts no entry in the macros, and a
  replicator that takes every cycle empties them.
- Probe arming (`afbin_regs_core`, `afbin_ifq`): a PROBE_ID write arms the probe; either reset
  and the first match disarm it, and the FIFO marks a primitive only while it is armed.
  Register unit bench, checks `probe_after_resets`, `probe_first_match`,
  `probe_later_match`, `probe_after_core_reset`, `probe_after_apb_reset`, `probe_no_hit`
  (after a reset, ID 0 read 0x80000019, now 0); FIFO unit bench, check `probe_disarmed`.
- The comments of the two crossing bounds in flow/afbin.sdc name what crosses; the
  constraints are as they were. The latency assertion's comment in `afbin` says what it
  checks.

Flow, for the new netlist (run r19_fifo):
- Scan stitch (flow/scan_stitch.tcl): the walk from a clock gate's test enable back to
  `scan_en` stops a loop at 64 cells, not 16; the placement's repair built a `scan_en` tree
  17 cells deep.
- Clock balance (flow/clock_balance.tcl, flow/eco.tcl): a late branch whose buffers all drive
  sinks hangs its driver on an earlier net within 60 um, and the ECO stage balances in all
  four passes. With the flow of release 1.2 this netlist ended at 77.9 ps of skew and
  -15.4 ps of setup at SS.

Documents: the specification and interface state the bits that read 0, busy's 32 cycles,
what BATCHES counts, the snapshot's age (7 to 2 `pclk` cycles), that enable may change at any
time, the outcomes of a flush or commit written during `rst_n` and of a write held across
`presetn`, the commit's 6-cycle point, the test-mode port timing, the bin hit test as it is,
the `geo_ready` case of an entry held for the macro port, the flush count and the probe's
arming.

### Budgets

| Quantity | Release 1.2 (run r18_release) | Release 1.3 (run r20_release) |
|---|---|---|
| Synthesised standard cells, flops | 105,085, 17,351 | 105,521, 17,386 (32 flops of the flush count, 3 of the FIFO and probe) |
| Standard cells after routing | 125,529 | 125,881 |
| Utilisation at the floorplan, final | 62.9 %, 65.7 % | 63.0 %, 65.8 % |
| Setup at SS, hold at FF (sign-off) | +13.7 ps, +7.7 ps | +19.9 ps, +8.5 ps |
| Skew at SS, FF, TT | 51.8, 42.4, 40.8 ps | 53.2, 42.5, 44.1 ps |
| Hold buffers | 2.31 % | 2.97 % |
| SLVT | 17.53 % | 15.88 % |
| Power on the workload | 96.9 mW | 96.7 mW |

## Release 1.2

- Release 1.2 is commit 37acc16. Its figures come from run r18_release (`make signoff` on a
  clean checkout, build/ empty, 8 threads for the flow, `-j 4` for sign-off, 10:50 to 13:30 UTC on
  2026-12-26). The verdict is `SIGNOFF PASS afbin: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`, and `make signoff` reported `signoff: 9 passed, 0 failed` (the
  eight project checks and the whole sign-off run). runs/r18_release holds its excerpt
  (`signoff.txt`), clock report, spare report and power tables; runs/signoff.csv holds its
  recorded figures.
- `signoff run signoff/afbin.toml --release -j 4` on the same database (13:30 to 15:25 UTC,
  after the `--record` run) ended: `SIGNOFF PASS afbin: 29 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults`; its record check compares 20 figures with
  runs/signoff.csv (runs/r18_release/release_verdict.txt).
- The hand-off views were rebuilt from that database with `make views VIEWS_FROM=...`: `make
  views-check` passes 12 of 12 checks (GDS, LEF, both netlists, SPEF, the three Liberty models, func and shift at SS, FF and TT), and `make views-bad-inputs` shows 11 of 11 bad views fail (runs/r18_release/views_check.txt).
- `.ci/run` of commit 37acc16 on a clean checkout (/work/ci12, build/ linked to an empty
  cache folder, an empty HOME), 11:16 to 13:41 UTC on 2026-12-26: `test: 23 passed, 0 failed,
  0 listed misses, 8695 s` (145 min). It ran beside the release run r18_release and its
  own sign-off, so several steps took longer than alone (the layout 1,163 s against 651 s
  in the last run timed alone). The step times are in section Use. No step was moved out:
  the run stayed under 150 min.

### What changed

No RTL change. The flow, the project's checks and the documents:
- Spare cells (flow/spares.tcl, doc/floorplan.rst section Spare cells): 132 clusters of 17
  RVT cells each (4 `NAND2x1`, 2 `NOR2x1`, 2 `INVx2`, `AOI22x1`, `OAI22x1`, `XOR2x1`,
  `BUFx4`, `ICGx1`, 2 `SDFHx1`, `TIEHIx1`, `TIELOx1`), every input tied, outputs open. The
  placement stage inserts them after the scan stitch and before `repair_design`; gates, tie
  cells and tie nets are `dont_touch`, flops free. 32 clusters stand on the centre lines of
  the five channels (a gap of at most 25.9 um), 95 on a 19 um grid and 5 where the grid left a
  place out of reach. Names read `spare_<cluster>_<kind><n>`.
- The plane table's write gate (flow/cts.tcl): the clock-tree stage takes it off `pclk`
  before the builder too, places it at the macro's pin edge and hangs it on the nearest
  `pclk` tree net. All 56 SRAM gates are `ICGx8DC_ASAP7_75t_SL` in the final layout; the
  write clock arrives at 154.6 ps at SS. This closes the open row `pclk_sram_gate` of
  release 1.1.
- Timing ECO stage (flow/eco.tcl): a fourth repair pass when the third leaves a miss. The reason is
  run r17_spares: with the spares in, the third pass's slew repair put a `BUFx2` in a channel
  to drive 43.6 fF across a table column, and setup fell from +9.6 to -83.7 ps at SS; the
  fourth pass mended it (+9.4 ps).
- The project's checks that count flops or clock pins leave out an unused spare (a cell
  named `spare_*` whose clock pin, and for a flop SI, is tie-driven): the scan flush and its
  chain count, the floorplan check's scan rule, the clock report and the power split. Each
  still fails on a flop that is no spare with a tied clock, in its bad-input test
  (tests/scan/bad_inputs.sh, tests/layout/floorplan_bad.sh, tests/layout/run.sh,
  tests/power/bad_inputs.sh).
- The spare report (`make spare-report`: flow/checks/spare_read.tcl and spare_check.py): the
  mix of each cluster, every input of an unused spare tied (4,752 of 4,752), no output loaded
  (0 of 1,980), none inside a halo, the largest distance from a standard cell to a cluster by
  region (west 13.0 um, channels 13.0, between the columns 11.8, north 11.6, east 11.4) and
  the clusters of each channel. `make spare-test` shows it fail on ten bad inputs (a loaded
  output, an untied input, a cluster taken away, a spare in a halo, a short mix, a thin
  channel, an unreadable line, and a database with a used spare, read twice). Both are steps of
  `make test`, and the spare report is one of `make signoff`'s project checks.
- The metal-only ECO stage (flow/spare_eco.tcl, `make spare-eco PATCH=FILE`; doc/eco.rst):
  a patch file of `net`, `connect`, `disconnect`, `clock`, `scan` and `unscanned` lines. The
  stage lifts `dont_touch` from the spares that the patch names (SP-06), connects them, routes
  only the touched nets, on M2 to M4, keeps every base-layer cell and place (it fails on any
  change), and writes the database, DEF, GDS, netlists and SPEF of the variant
  build/afbin_eco/. The variant is judged by signoff/afbin_eco.toml, whose `[frozen]` section
  keeps base layers, pins and outline against the start database and holds V4 and every
  layer above. The trial (run r16_eco_trial) re-drove one net through a pair of spare
  inverters on the release database: the stage ran in 78 s, routed 4 nets on M2 to M4 with 0 violations
  and kept every cell. `signoff run signoff/afbin_eco.toml --only
  frozen,routing,drc,lvs,equiv,slack,clocks,electrical` passed all 8 checks (`SIGNOFF
  PARTIAL`, 8 passed, the rest not run; 123 min): frozen 13 of 13 (0 cells added, removed,
  resized or moved, 4 nets rerouted, V4 to M9 unchanged), routing, drc, lvs, equiv, setup
  +13.7 ps at SS and hold +7.7 ps at FF as on the release database, clocks and electrical
  (runs/r16_eco_trial/signoff.txt). The project's clock report on the variant passes with the
  release figures (skew 51.8, 42.4 and 40.8 ps), SP-07.
- One writer of Verilator cell models, tools/cells.py, serves the scan flush and the busy-scene
  run; tests/scan/cells_bad.sh (`make cells-bad-inputs`) shows it fail on 12 bad inputs. The
  busy scene on release 1.2: 88.09 mW, as in release 1.1 (own run outside sign-off, runs/r18_release/power_busy.rst).

### Budgets

| Quantity | Plan | Release 1.2 (run r18_release) |
|---|---|---|
| Spare area | about 290 um2, 1.7 % of cell area | 302.2 um2, 1.71 % of 17,630 um2 |
| Utilisation at the floorplan | unchanged, 62.9 % | 62.9 % |
| Final utilisation | about 65.5 % | 65.7 % (65.1 % in release 1.1) |
| Standard cells after routing | | 125,529 (122,284 in release 1.1): 2,244 spares and 1,001 more from repair |
| Setup at SS, hold at FF (sign-off) | met | +13.7 ps, +7.7 ps (+15.8 and +8.6 in release 1.1) |
| Skew at SS, FF, TT | at most 60 ps | 51.8, 42.4, 40.8 ps (56.1, 44.1, 46.7 in release 1.1) |
| Hold buffers | under 7 % | 2.31 % (2.18 %) |
| SLVT | at most 25 % | 17.53 % (16.77 %) |
| Power on the workload | at most 125 mW | 96.9 mW (96.9) |


## Release 1.1

- Release 1.1 is commit 9497454, signed off in run r14_release (`make signoff` on a clean
  checkout, build/ empty, 00:29 to 02:39 UTC on 2026-12-26): `SIGNOFF PASS`, 28 checks pass;
  setup +15.8 ps at SS, hold +8.6 ps at FF, skew 56.1 ps at SS, power 96.9 mW on the workload
  run at TT. `signoff run --release -j 6` on its database: `SIGNOFF PASS afbin: 29 passed`
  (runs/r14_release/release_verdict.txt). Its views passed `make views-check` 12 of 12.
  runs/r14_release holds its excerpt (`signoff.txt`), clock report, power tables and pictures.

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
- Hand-off views: `make views-check` passes 12 of 12 on the release 1.3 database, and `make
  views-bad-inputs` shows 11 of 11 bad views fail on it.
- SRAM pin access, clock balance and equivalence as in release 1.0 (runs/README.rst, runs
  r08 to r11_release); eqcheck proves the synthesised and final netlists of release 1.3
  equal to the RTL (exit 0 on both, on the database of run r20_release).
- Spare cells (release 1.2): 132 clusters in the base layers, judged by the spare report
  (section Release 1.2); the review findings SP-01 to SP-07 with their runs in
  doc/design_review.rst.
- The plane table's write gate is held at `ICGx8DC_ASAP7_75t_SL` in release 1.2: all 56 SRAM
  gates are the instantiated cell in the final layout of run r18_release (open row
  `pclk_sram_gate` of release 1.1, closed).
- Input FIFO, flush requests and latency probe (release 1.3): each flush request gives its own
  token, the FIFO takes n - 2 primitives in n cycles while the replicator takes one every n
  cycles, and the probe is armed by a PROBE_ID write alone and times its first match only. The
  FIFO and register unit benches hold a check for each fault that fails on the RTL of release
  1.2 (section Release 1.3).
- Specification and interface: the register bits that read 0, busy, BATCHES, the snapshot's
  age, enable while busy, the flush or commit written during `rst_n`, writes held across
  `presetn`, the commit's 6-cycle point, test-mode port timing and the bin hit test are stated
  as the RTL behaves (release 1.3).
- Metal-only ECO stage (flow/spare_eco.tcl, doc/eco.rst) and its trial on the release 1.2
  database (run r16_eco_trial): sign-off's frozen, routing, drc, lvs, equiv, slack,
  clocks and electrical checks pass on the variant, and so do the project's clock report and
  the bad-patch test (section Release 1.2).
- One writer of Verilator cell models (tools/cells.py) for the scan flush and the busy-scene
  run; the busy-scene figure on release 1.2 is 88.09 mW, as in release 1.1 (own run outside sign-off, runs/r18_release/power_busy.rst).

Open:
- First-append goal: missed. The latency run measures 48 cycles against the goal of 30
  (`bench_first_append_cycles`, signoff/pending row
  `afbin:goals:bench_first_append_cycles`). A lone primitive whose first hit comes behind k
  pairs of its own on the lane, culled, rejected or without a hit, takes 25 + 3k cycles for a
  one-bin pair and 27 + 3k for a larger one, because the lane takes every pair in 3 cycles.
  Behind 0 to 7 culled pairs (masks 0x80 to 0xFF, viewports 0 to 6 off the screen) the run's
  one-bin primitives measure 25 to 46 cycles, its primitives of 17 bins 27 to 48, and the
  corner-bin case of SR-6 behind seven 48 (`signoff run --only bench --record` on commit
  a1926ac). The geometry engine's attribute buffer must cover 48 cycles. A whole sign-off of
  main therefore ends `SIGNOFF OPEN` on this item. The RTL latency assertion moves its bound
  with each own pair that the lane takes and sets no total.
- The comment above the FIFO's write rule in `afbin_ifq` says that the FIFO fills at the rate
  of its free macro cycles while the lane reads; it takes n - 2 primitives in n cycles while
  the replicator takes one every n (specification, section Primitive input). The RTL stays as
  released, comments too.
- The count of waiting flush requests has 32 bits: 2^32 - 1 requests, at least 86 s of
  back-to-back CTRL writes with the FIFO full throughout, would overflow it.
- The outcome of a flush or commit written while `rst_n` is low is checked only in part: the
  earliest reset points of the runs `commit` and `resets` fall before the write's access edge
  (doc/interface.rst, section Meeting requests).
- CI time: the aim is 30 minutes and the limit 180. `.ci/run` of commit ee120c9 (release
  1.3's RTL and flow with the latency run of 37 primitives) took 89 min, alone on the
  machine; the layout to GDS and the layout sign-off checks take 36 min of it and the scan
  flush 17 min. signoff/pending row `ci_time`.
- Mutant survivors (runs r14_release, r18_release and r20_release, the same four): 27 of 30 caught (in run r20_release 3 more proved equivalent and 1 set aside; 4 proved equivalent in the two runs before) and 19 of 20. Survivor 8 (`u_zr.top_b` matters only when 1/w' is infinite or NaN, which sets outcode N, so the pair is extended or rejected and its record never carries it). Survivor 17 (a chunk pool's `ce_in` stuck at 1 at the macro pin): the pool's clock gate still opens only for an access or a reset, so the macro sees the stuck pin only at reset edges, where a read's data is never used. Survivor 29 (the reset term of the FIFO's high macro gate inverted, so the gate opens in every cycle out of reset): it changes power alone, since the macro ignores edges without `ce_in`; this is the gate-enable mutant that the locked bench can't see, and the RAM wrapper bench's stuck-open case fails on the same fault. Survivor 102 (an extra read of viewport 3's even head/tail table, whose data the writer and the release use only in the cycle after their own reads): the gated probes in `make bench` stop it with a read without write-back. Sign-off's bench may not reach inside the design, so its mutants check counts neither the probes nor the unit bench.
- The busy-scene figure comes from an own run with the flow's parasitics, outside
  sign-off; sign-off times power on the locked workload alone.
- The cell count, 105,521 standard cells at synthesis in release 1.3, is 24 % over the planned
  85,000.
- One interface rule has no check (doc/interface.rst, section Rules without a check): a
  configuration write while busy, which the specification forbids and gives no response at
  the ports.
- `rast_ready` reaches the load enables of 273 flops through one gate; its port setup slack
  is the least of the core ports (43.8 ps at SS in run r10, from a query outside sign-off).
- duplicates: the reset runs' bench repeats the top bench's APB tasks; the gated probes and
  their test repeat the locked probe file's package, pool probe and harness shapes, since
  tb/ is locked; the RAM wrapper bench repeats one checker block for each of its five
  wrappers; the SLVT gate model repeats the lane bench's ICGx1 model under another cell name;
  the spare rule (a cell named `spare_*` whose clock pin and SI are tie-driven) repeats in
  four Python judges (scan chains, floorplan, clock report, power split). Release 1.2 (`duplicates --change --base 0f73189`, 23 pairs): the ECO stage's
  clock-net walk repeats the clock-tree stage's (sharing it would change the clock-tree stage
  of the released flow), and its load and driver counts share one shape; the bad-input harnesses of tests/scan, tests/spares,
  tests/power and tests/views share the shape of their expect and alter lines; the rest match
  by shape alone (the small Verilog netlists of tests/scan/bad_inputs.sh against RTL modules).
  Release 1.3 (`duplicates --change --base 8a0efe0`, 1 pair): the register bench's probe
  steps after `rst_n` alone and after `presetn` alone share one shape. Left as they are.
- The metal-only ECO stage's `clock`, `scan` and `unscanned` lines (a used spare flop or
  clock gate) ran only in check-only mode, which stops before routing
  (runs/r16_eco_trial/flop_check.txt): they chose a clock net and a chain place but were
  neither routed nor judged by sign-off. signoff/pending row `eco_flop_paths`. The retry after DRT-1231 never ran, and a net
  rerouted by it keeps no layer range; sign-off's frozen check would catch a wire on V4 or
  above. `make spare-eco-test` names nets of the release 1.2 database and fails on another
  layout until its patch is picked again; it runs at commit 8a0efe0 on the layout of release
  1.2 and is not a step of `make test`.
- `make cells-bad-inputs` (12 bad inputs of the cell-model writer) is not a step of `make
  test`.

## Use

Tools the project needs: the machine's synthesis, layout, simulation and equivalence tools
(gatesyn, laypnr, poppy, eqcheck; tools/README.rst names their versions and commands),
OpenROAD and OpenSTA, Verilator, KLayout's Python module, ImageMagick for the overview
picture, Python 3, and `signoff`, which is the project's sign-off. Only SIGNOFF PASS is
signed off.

- `make test` is the test command of CI (`.ci/run`). Every step runs, a failed one too; a
  step that fails today is named in tests/known_misses.txt with its reason (none today).
  Each step prints its time, and the last line the total. Times below are those printed by
  `.ci/run` on a clean checkout of commit ee120c9 with build/ empty and an empty HOME, alone
  on this machine (15 cores, 47 GB), 07:07 to 08:37 UTC on 2026-12-27: `test: 23 passed, 0
  failed, 0 listed misses, 5359 s` (89 min). Its `signoff-layout` step ends `SIGNOFF PARTIAL
  ... open: goals`, the first-append goal that signoff/pending lists. Its final DEF is byte
  for byte that of run r20_release (release 1.3).

  | Step | What it runs | Time |
  |---|---|---|
  | `model-test`, `unit-test` | 53 unit tests of the reference model; unit benches of the lane (with `bad_last.sh`), front end, back end and the RAM wrappers with `bad_gate.sh` | 3 s, 255 s |
  | `bench`, `bench-tests` | the 12 bench runs in poppy with the macro probes of tests/probes; the locked and the gated probes, the latency limit and the interface-rule steps on bad inputs | 18 s, 85 s |
  | `signoff-sources` | `signoff --only lock,design,bench,coverage,mutants -j 4` | 599 s |
  | `synth`, `eqcheck-synth`, `eqcheck-test` | synthesis; eqcheck on its netlist and on a copy with one gate changed | 25 s, 78 s, 155 s |
  | `final`, `eqcheck-final` | the layout to GDS, with the spare cells; eqcheck on the final netlist | 498 s, 81 s |
  | `signoff-early` | `signoff --early` on the final DEF: sdc, constrained, exceptions | 321 s |
  | `signoff-layout` | `signoff --only placement,macros,grid,routing,slack,bench,power,goals -j 8`; goals needs the die area of placement, the power of the power check and the bench's figures | 1,672 s |
  | `hold-buffers`, `slvt-share`, `outline`, `clock-report` | the project's layout checks | 19 s |
  | `scan-test`, `layout-test` | scan flush of the 16 chains and its bad inputs (unused spares, a tied clock); the judges on bad inputs | 1,021 s, 391 s |
  | `floorplan-check`, `floorplan-test` | floorplan and scan targets, and 25 bad inputs | 4 s, 104 s |
  | `spare-report`, `spare-test`, `reset-x` | the spare report, and its 10 bad inputs; four-state reset runs | 5 s, 23 s, 2 s |

- `make final` builds the layout in build/afbin/ at 8 threads (498 s in the `.ci/run` of
  commit ee120c9 alone, the layout of release 1.3). Every stage is redone only when
  the content of its inputs, or the command with its thread count, changes: run every layout
  target at the same `THREADS`, or the stages are built again.
- `make signoff` builds the layout, runs the project's checks (clock report, hold-buffer
  share, SLVT share, outline, scan flush, floorplan check, spare report, four-state reset
  runs) and the whole `signoff run signoff/afbin.toml -j 4 --record` (66 min for release 1.3,
  `make signoff` 88 min in all, run r20_release), and fails if any of them fails.
- `make spare-report` judges the spare cells of the final layout, `make spare-test` shows it
  fail on ten bad inputs, and `make spare-picture` draws the final layout with the clusters
  highlighted (build/afbin/checks/spares.png).
- `make spare-eco PATCH=FILE` runs the metal-only ECO stage on the final database into
  build/afbin_eco/; `signoff run signoff/afbin_eco.toml --only
  frozen,routing,drc,lvs,equiv,slack,clocks,electrical` and `make spare-eco-clock-report`
  judge the variant; `make spare-eco-test` runs the stage on bad patches, and `make
  spare-eco-picture` draws the used spares and the rerouted nets (doc/eco.rst).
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
review or a failing test. Five changes followed; release 1.2 changes no RTL:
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
- Commit 8a51c0c (release 1.3) mends four faults of `afbin_ifq` and `afbin_regs_core`, each
  shown by a unit-bench check that fails on the RTL before it: four flush requests on a full
  FIFO gave 2 tokens (`flush_while_full`); 40 primitives at the lane's rate took 115 cycles,
  since the macros never held more than one entry (`burst_lane_rate`); after a reset, ID 0
  was timed without a PROBE_ID write (`probe_after_resets` and two more); and a later match
  ended the count of a timed primitive without a hit (`probe_first_match`,
  `probe_disarmed`).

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
synthesises to 103,773 cells, that of release 1.1 to 105,124 (56 SRAM clock gates, and a
mapping that differs throughout) and that of release 1.3 to 105,560 (the flush count and the
probe's arming add 35 flops). One lane takes one pair per 3 cycles, so the locked goal of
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
| tests/scan/, tests/layout/, tests/reset/, tests/views/, tests/bench/, tests/power/, tests/spares/, tests/eco/ | scan flush and its bad inputs, the cell-model writer on bad inputs, layout judges and floorplan check on bad inputs, four-state reset runs, view checks on bad inputs, bench limit and interface-rule steps on bad inputs, power script on bad inputs, spare report on bad inputs, the ECO stage on bad patches |
| flow/ | constraints (`afbin.sdc`), the layout stages, the spare cells (`spares.tcl`), the clock balance, the metal-only ECO stage (`spare_eco.tcl`), the views in flow/views/, the layout checks in flow/checks/, the busy-scene power run in flow/power/ |
| tools/ | synthesis script, equivalence jobs, the Verilator cell-model writer (`cells.py`) and tool commands (tools/README.rst) |
| doc/ | specification, interface, integration, floorplan, design review, metal-only changes (eco.rst) |
| signoff/ | sign-off configurations of the layout and of the ECO variant with their shared part, locked limits, pending items |
| runs/ | run table and records, pictures, clock reports, power tables, sign-off excerpts, the power-by-class script, the SRAM pin driver query (`sram_gate_drive.tcl`) |
