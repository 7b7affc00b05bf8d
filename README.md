# Archerfish-BIN

Archerfish-BIN (`afbin`) is the lens-matched multi-viewport primitive binner of a headset GPU.
It takes clip-space triangles, projects each into up to eight lens-matched viewports (four
quadrants per eye), and sorts them into per-bin lists that it releases to the rasterizer at
batch end. It is one flat ASAP7 block with a 1.1 GHz core clock (`clk`) and a 100 MHz APB
clock (`pclk`).

![Final layout, run r05](doc/layout.png)

This tree is **not signed off**. The frozen RTL is routed to GDS (run r05), and one whole
`signoff run` was started on it. runs/r05_final/signoff.txt holds the verdict lines of the
checks that had finished when it was committed; the failing items are below and in
signoff/pending.

## Targets and results

Figures come from run r05 (RTL of commit 3d739fd, flow of commit 37da201) unless the row
says otherwise. runs/README.rst records each run.

| Target | Aim | Measured | Run |
|---|---|---|---|
| Core clock at SS | 909 ps | WNS +1.1 ps, TNS 0 in the flow; sign-off slack check passes (36 of 36) | r05 |
| Hold at FF | met | +8.7 ps in the flow; sign-off slack check passes | r05 |
| Cells | about 85,000 | 105,969 synthesised (17,349 flops), 121,967 after routing | r05 |
| Macros | 40 at 2 lanes | 39 at 1 lane | r05 |
| Outline | 2.2:1 at 63% | die 384.912 x 174.96 um, core 380.592 x 170.64 um (64,944 um2), 63.0% at the floorplan, 65.1% final | r05 |
| SLVT share | at most 25% | 16.6% of final cells | r05 |
| First append | at most 30 cycles | 30 (27 for the first issued pair) | bench, commit 3d739fd |
| Pairs per lane per 1,000 cycles | at least 320 | 333 | bench, commit 3d739fd |
| clk insertion | at most 380 ps | 287.3 to 347.1 ps at SS, 191.5 to 238.6 at FF, 224.5 to 276.0 at TT | r05, clock report |
| clk skew | at most 60 ps | 59.8 ps at SS without derates; 62.8 ps with the 5% derate | r05, clock report |
| Hold buffers | under 7% | 2.04% of cell area (macro classes 0.002 to 0.24% each) | r05 |
| Router DRC | 0 | 2,442 violations | r05 |
| Coverage | 90% | lines 1396 of 1396, branches 639 of 639 | sign-off of the sources, commit 91605d3 |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | sign-off of the sources, commit 91605d3 |

## Size

Two lanes synthesised to 155,194 cells (a lane is about 48,000 cells and its walker about
17,300), so `NUM_LANES` is 1, which comes nearest the planned 85,000. The first one-lane
synthesis gave 90,371 cells (commit 0b0f068). The latency cut (commit 4578bed) added two
edge-product units to the lane and 16 bin testers to the walker, and the frozen RTL gives
105,969 cells. One lane takes one pair per 3 cycles, so the locked goal of 320 pairs per
lane per 1,000 cycles applies unchanged.

## RTL freeze

The RTL is frozen at commit 3d739fd. A later RTL change needs a reason from a report, a
review or a failing test. The outline of run r05 comes from that RTL: 15,899 um2 of cells
after the scan swap, 24,694 um2 of macros and 333 um2 of taps over a core of 64,944 um2
(380.592 x 170.64 um) give 63.0%; the die is 384.912 x 174.96 um (67,344 um2), 2.2:1.

## Layout of the tree

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, package `afbin_pkg` |
| model/ | bit-exact reference model and its unit tests, vector generator |
| tb/ | top-level bench, macro simulation models, generated vectors |
| tests/unit/ | unit benches of the lane, front end and back end |
| tests/scan/, tests/layout/ | scan flush test of a layout's netlist; tests of the layout judges on bad inputs |
| flow/ | constraints (`afbin.sdc`), the layout stages, and the layout checks in flow/checks/ |
| tools/ | synthesis script, equivalence jobs and tool commands (see tools/README.rst) |
| doc/ | specification, floorplan, design review |
| signoff/ | sign-off configuration, locked limits, pending items |
| runs/ | run table, pictures, clock report and sign-off excerpts |

## Use

Tools the project needs: the machine's synthesis, layout, simulation and equivalence tools
(tools/README.rst), OpenROAD, Verilator, Python 3, and `signoff`, which is the project's
sign-off. Only SIGNOFF PASS is signed off.

- `make test` is the test command of CI. It runs the model tests, the unit benches, the
  bench, `signoff run signoff/afbin.toml --only lock,design,bench,coverage,mutants,goals`,
  synthesis, `signoff --early`, the layout to GDS (`make final`), and the project's layout
  checks: hold-buffer share, SLVT share, outline, clock report, scan flush and the judges'
  tests. A step that fails today is named in tests/known_misses.txt with its reason; such
  a step must still fail and every other step must pass.
- `make final` builds the layout in build/afbin/ (about 12 minutes at 8 threads);
  `make checks` runs the layout checks on it.
- `signoff run signoff/afbin.toml -j 4` is the whole sign-off (about an hour here).

## Closed and open

Closed:
- Specification (doc/specification.rst) and reference model (53 unit tests pass).
- RTL of every unit at full size; unit benches pass for the lane (bit-exact, 100,000 pairs,
  20 cycles), walker, admission, crossbar, writers, release and output buffer.
- The top-level bench passes all 12 runs in Verilator (about 17 s of runs, 50 to 60 s to
  build) and in poppy. Sign-off of the sources passes design, bench, coverage, mutants and
  goals (commit 91605d3).
- Latency 30 cycles and 333 pairs per lane per 1,000 cycles, both within the locked goals.
- Layout to GDS in run r05: sign-off's slack (36 of 36 items, both modes, every corner),
  electrical, placement, antenna, grid, power, IR drop, macros, parasitics, corners and
  equiv checks pass in the whole run.
- The project's own checks on r05 pass: hold-buffer share 2.04%, SLVT share 16.6%,
  outline 2.2000:1 at 63.02%, clock report (runs/r05_final/clock_report.rst), scan flush of
  all 16 chains (17,349 flops); each is seen to fail on a bad input.

Open (each is in signoff/pending; the whole run's excerpt is runs/r05_final/signoff.txt):
- Router DRC: 2,442 violations, 1,246 of them between signal wires and the macro supply
  bars at the SRAM pin edges on M4. LVS finds 98 shorts in the GDS, one VDD to VSS.
- Clock skew 62.8 ps at SS with the 5% derate against 60 ps (59.8 ps without derates).
- The rtl check finds 113 registers of the walker's hit queue whose next state differs
  from the RTL. The cause is not traced. poppy also warns of values that may differ from
  run to run at rtl/afbin_walk.sv line 244, the descent choice.
- Crossings: the lane's reset register feeds clock-gate enables beside its second stage
  (the DR-05 enable OR); the shift-mode reset entry matches nothing; the pclk chain ends
  at scan_out[0] behind conf_guard_y.
- Gate-level runs (gatesim) failed in the whole run from random starts: the bench judged
  `rast_*` handshakes during the first reset, before reset had acted. The bench now judges
  beats only after the first release of `rst_n` (all 12 RTL runs pass); the gate-level
  runs were not repeated.
- Equivalence by eqcheck: four runs on the synthesised and placed netlists gave no answer
  (exit 2: unpaired registers or the time budget); tools/eqcheck holds the jobs.
- Mutant survivors that no port sequence can show, by reasoning (signoff run of the
  sources, commit 91605d3): 8 (`u_zr.top_b` matters only for an infinite or NaN 1/w',
  which always sets outcode N, so the pair never forms an ordinary record); 16 and 102
  (extra macro reads whose data nothing uses); 28 (a head/tail write half a cycle early,
  whose only reader at that address takes the bypass word).
- The lane unit bench never sends a pair that is not its primitive's last; only run
  dr02_dr03 covers that case.
- The cell count, 105,969 at synthesis, is 25% over the planned 85,000.
