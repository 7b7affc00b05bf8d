# Archerfish-BIN

Archerfish-BIN (`afbin`) is the lens-matched multi-viewport primitive binner of a headset GPU.
It takes clip-space triangles, projects each into up to eight lens-matched viewports (four
quadrants per eye), and sorts them into per-bin lists that it releases to the rasterizer at
batch end. It is one flat ASAP7 block with a 1.1 GHz core clock (`clk`) and a 100 MHz APB
clock (`pclk`).

![Final layout, run r07](doc/layout.png)

This tree is **not signed off**. The RTL is routed to GDS in run r07 (flow of commit
f1806cf), and the whole `signoff run` on r07 ends SIGNOFF OPEN: 24 checks pass, and
routing, drc, lvs and rtl stayed open; rtl passes since (below).
runs/r07_final/signoff.txt holds its excerpt and runs/signoff.csv its figures. Each open item is below and in signoff/pending.

## Targets and results

Figures come from run r07 (flow of commit f1806cf): the flow's own reports, the project's
checks, and the whole sign-off run on it, as each row says. runs/README.rst records each
run.

| Target | Aim | Measured | Run |
|---|---|---|---|
| Core clock at SS | 909 ps | WNS +10.0 ps, TNS 0 in the flow | r07 |
| | | sign-off slack passes, 36 of 36 items; setup +17.5 ps at SS, hold +9.3 ps at FF | r07, whole sign-off |
| Hold at FF | met | +6.5 ps in the flow | r07 |
| Cells | about 85,000 | 103,969 synthesised (17,349 flops), 120,741 after routing | r07 |
| Macros | 40 at 2 lanes | 39 at 1 lane | r07 |
| Outline | 2.2:1 at 63% | die 384.912 x 174.96 um, core 380.592 x 170.64 um (64,944 um2), fixed at RTL freeze; 62.7% at the floorplan, 65.0% final | r07 |
| SLVT share | at most 25% | 19.2% of final cells | r07 |
| First append | at most 30 cycles | 30 (27 for the first issued pair) | r07, whole sign-off (goals) |
| Pairs per lane per 1,000 cycles | at least 320 | 333 | r07, whole sign-off (goals) |
| clk insertion | at most 380 ps | 306.4 to 383.6 ps at SS (14 pins over 380 ps), 203.9 to 263.6 at FF, 240.1 to 305.2 at TT | r07, clock report |
| clk skew | at most 60 ps | 77.2 ps at SS, 59.7 ps at FF, 65.1 ps at TT, without derates | r07, clock report |
| Hold buffers | under 7% | 2.20% of cell area | r07 |
| Router DRC | 0 | 2,569 violations after the ECO; 2,531 in sign-off's routing check | r07 |
| Coverage | 90% | lines 1392 of 1392, branches 631 of 631 | r07, whole sign-off |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20; survivors 8, 16, 28, 102 | r07, whole sign-off |
| Power | (estimate) | 251.1 mW on the sign-off workload | r07, whole sign-off |

## Size

Two lanes synthesised to 155,194 cells (a lane is about 48,000 cells and its walker about
17,300), so `NUM_LANES` is 1, which comes nearest the planned 85,000. The first one-lane
synthesis gave 90,371 cells (commit 0b0f068). The latency cut (commit 4578bed) added two
edge-product units to the lane and 16 bin testers to the walker, and the frozen RTL gave
105,969 cells (run r05). With the reset bypass as kit cells (commit dbb8dd0) synthesis
gives 103,969. One lane takes one pair per 3 cycles, so the locked goal of 320 pairs per
lane per 1,000 cycles applies unchanged.

## RTL freeze

The RTL is frozen at commit 3d739fd. A later RTL change needs a reason from a report, a
review or a failing test. Two changes followed:
- Commit dbb8dd0 builds the test-mode reset mux of `afbin_dft` from instantiated AO22x1
  cells, because the crossings check of the whole sign-off on run r05 found `rst_n` at the
  unit reset registers through a term that synthesis had added.
- Commit eb08f34 packs the slots of the crossbar's `order` array, because the rtl check of
  the whole sign-off on run r07 paired its bits in reverse. The netlist does not change.

The outline comes from the frozen RTL (run r05): 15,899 um2 of cells after the scan swap,
24,694 um2 of macros and 333 um2 of taps over a core of 64,944 um2 (380.592 x 170.64 um)
give 63.0%; the die is 384.912 x 174.96 um (67,344 um2), 2.2:1. flow/config.tcl fixes it
(`fp_frozen_die`), so later netlists keep it: run r07 starts at 62.7%.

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
- `signoff run signoff/afbin.toml -j 4` is the whole sign-off (2 h 15 min here at 122,000
  cells, about 30 GB of memory at its peak).

## Closed and open

Closed:
- Specification (doc/specification.rst) and reference model (53 unit tests pass).
- RTL of every unit at full size; unit benches pass for the lane (bit-exact, 100,000 pairs,
  20 cycles), walker, admission, crossbar, writers, release and output buffer.
- The top-level bench passes all 12 runs in Verilator and in poppy.
- Latency 30 cycles and 333 pairs per lane per 1,000 cycles, both within the locked goals.
- Whole sign-off on run r07: lock, size, structure, design, placement, coverage, bench,
  crossings, equiv, grid, power, electrical, parasitics, slack, corners, ir, macros,
  gatesim (24 of 24 runs, both netlists), exceptions, constrained, sdc, clocks, mutants
  and goals pass. The run on r06 gave the same verdict for every check.
- rtl: the whole run on r07 found 114 registers whose next state differed from the RTL
  (the crossbar's `order` and `order_count`, the walker's hit queue, the writers'
  `lookup_valid`). The crossbar's `order` array had an unpacked slot dimension, which
  Yosys stores with slot 0 at the top of each word, the reverse of the netlist's
  `order[v][s]` names. The slots are now packed into one word per viewport (commit
  eb08f34). Synthesis gives a byte-identical netlist, so layout r07 stands, and
  `signoff run --only lock,design,bench,coverage,rtl` on it passes rtl (7 of 8 items; the
  eighth was the pending row, now gone), bench and coverage. Mutants were not run again on
  that RTL; the sign-off of the sources in make test runs them.
- The project's own checks on r07 pass: hold-buffer share 2.20%, SLVT share 19.22%,
  outline 2.2000:1, scan flush of all 16 chains (17,349 flops) and the 23 judge tests;
  each is seen to fail on a bad input.

Open (each sign-off item is in signoff/pending):
- Routing (r07): 2,531 router violations, most on M4 at the SRAM pin edges, where the
  macros' pins are 24 nm squares 24 nm from their own supply bars; the rest are via
  stacks and shorts on M4 and M6. DRC (r07, 141 of 702 windows): 97 markers beyond the
  stock rules, in via stacks near those edges. LVS (r07): 89 shorts, one VDD to VSS.
- Clock report (r07, tests/known_misses.txt): skew 77.2 ps at SS and 65.1 ps at TT against
  60 ps, 14 pins at up to 383.6 ps against 380 ps. The latest pins are in the lane's gated
  collect stages; the level-2 trunk net routes 300.9 um for a half perimeter of 164.1 um.
  Sign-off's own clocks check passes on r07.
- Equivalence by eqcheck: four runs on the synthesised and placed netlists gave no answer
  (exit 2: the time budget); tools/eqcheck holds the jobs.
- Mutant survivors that no port sequence can show, by reasoning: 8 (`u_zr.top_b` matters
  only for an infinite or NaN 1/w', which always sets outcode N, so the pair never forms an
  ordinary record); 16 and 102 (extra macro reads whose data nothing uses); 28 (a head/tail
  write half a cycle early, whose only reader at that address takes the bypass word).
- The lane unit bench never sends a pair that is not its primitive's last; only run
  dr02_dr03 covers that case.
- The cell count, 103,969 at synthesis, is 22% over the planned 85,000.
