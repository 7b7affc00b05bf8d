# Archerfish-BIN

Archerfish-BIN (`afbin`) is the lens-matched multi-viewport primitive binner of a headset GPU.
It takes clip-space triangles, projects each into up to eight lens-matched viewports (four
quadrants per eye), and sorts them into per-bin lists that it releases to the rasterizer at
batch end. It is one flat ASAP7 block with a 1.1 GHz core clock (`clk`) and a 100 MHz APB
clock (`pclk`).

![Placement, run r02](doc/layout.png)

This tree is **not signed off**. It stops at placement.

## Targets and results

| Target | Aim | Measured | Run |
|---|---|---|---|
| Core clock at SS | 909 ps | WNS -43.9 ps, TNS -424 ps after placement | r02, 0b0f068 |
| Placed slack within 5% of the period | -45 ps | -43.9 ps | r02 |
| Cells | about 85,000 | 90,371 synthesised (17,694 flops), 99,173 placed | r02 |
| Macros | 40 at 2 lanes | 39 at 1 lane | r02 |
| Outline | 2.2:1 at 63% | die 376.596 x 171.18 um, core 372.276 x 166.86 um, 63.9% after placement | r02 |
| SLVT share | at most 25% | 9.4% of placed cells | r02 |
| First append | at most 30 cycles | not measured; about 33 estimated from unit latencies | none |
| Pairs per lane per 1,000 cycles | at least 320 | not measured | none |
| Insertion 380 ps, skew 60 ps | | no clock tree yet | none |
| Hold buffers under 7% | | not routed | none |
| IR drop 3% | | not routed | none |

## Size

Two lanes synthesised to 155,194 cells (a lane is about 48,000 cells and its walker about
17,300), so `NUM_LANES` is 1, which comes nearest the planned 85,000 and fits the sign-off
machine. One lane takes one pair per 3 cycles, so the locked goal of 320 pairs per lane per
1,000 cycles still applies unchanged.

## Layout of the tree

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, package `afbin_pkg` |
| model/ | bit-exact reference model and its unit tests, vector generator |
| tb/ | top-level bench, macro simulation models, generated vectors |
| tests/unit/ | unit benches of the lane, front end and back end |
| flow/ | constraints (`afbin.sdc`) and the layout stages |
| tools/ | synthesis script and tool commands (see tools/README.rst) |
| doc/ | specification, floorplan, design review |
| signoff/ | sign-off configuration, locked limits, pending items |
| runs/ | run table and records |

## Use

Tools the project needs: the machine's synthesis, layout, simulation and equivalence tools
(tools/README.rst), OpenROAD, Verilator, Python 3, and `signoff`, which is the project's
sign-off. Only SIGNOFF PASS is signed off.

- `make test` runs the model tests, the bench, `signoff run signoff/afbin.toml --only
  lock,design,bench`, synthesis and `signoff --early`. This is the test command of CI.
- `make synth floorplan place` builds the layout up to placement in build/afbin/.

## Closed and open

Closed:
- Specification (doc/specification.rst) and reference model (53 unit tests pass).
- RTL of every unit at full size; unit benches pass for the lane (bit-exact, 100,000 pairs),
  walker, admission, crossbar, writers, release and output buffer.
- Designed floorplan and placement at 909 ps within 45 ps (run r02).

Open (each is in signoff/pending):
- The top-level bench has not yet passed on the RTL, so the FIGURE lines, coverage and
  mutants are not measured. Its Verilator build takes about 16 minutes, mostly one large
  coroutine of the bench's initial block.
- First-append latency is estimated at about 33 cycles: the lane takes 22 cycles against 19
  in the budget and the walker's first hit leaves 5 cycles after load against 3.
- Clock tree, routing, hold repair, GDS, equivalence and a whole sign-off run.
- The DR-10 hold-buffer share, IR drop and the clock report need the routed layout.
- doc/floorplan.rst still quotes the two-lane trial floorplan; run r02 gives the one-lane figures.
