Runs
====

Setup figures come from the SS corner and hold from FF, on the commit named: placement runs
with placement parasitics, final runs with the final stage's extracted wires.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - r01_place_one_lane
     - 0db3435 to c35b687
     - placement
     - -237.1
     - -15,912
     - not run
     - not measured
     - not routed
     - 14,856
   * - r02_place_edge_fix
     - 0b0f068
     - placement
     - -43.9
     - -424
     - not run
     - not measured
     - not routed
     - 14,687
   * - r05_final
     - 37da201 (RTL 3d739fd)
     - GDS, whole sign-off
     - +1.1
     - 0
     - +8.7 ps at FF
     - 0 edges
     - 2,442 router violations
     - 17,249

   * - r06_final
     - dbb8dd0
     - GDS, whole sign-off
     - +8.8
     - 0
     - +9.5 ps at FF
     - 0 edges
     - 2,654 router violations
     - 17,272
   * - r07_final
     - f1806cf
     - GDS, whole sign-off
     - +10.0
     - 0
     - +6.5 ps at FF
     - 0 edges
     - 2,569 router violations
     - 17,155
   * - r08_pin_access
     - 1180cf1 (keep-out and stack gap)
     - GDS
     - +10.6
     - 0
     - +7.9 ps at FF
     - 0 edges
     - 11 router violations
     - 17,149
   * - r09_back_gap
     - 1180cf1 (back gap)
     - GDS
     - +10.1
     - 0
     - +9.1 ps at FF
     - 0 edges
     - 316 router violations
     - 17,194
   * - r10_final
     - faafa25 (RTL 41b0096)
     - GDS
     - +10.3
     - 0
     - +5.5 ps at FF
     - 0 edges
     - 0 router violations
     - 17,290
   * - r11_release
     - 861a947, clean checkout
     - GDS, whole sign-off: SIGNOFF PASS
     - +10.3 (+18.4 in sign-off)
     - 0
     - +5.5 ps at FF (+9.1 in sign-off)
     - 0 edges
     - 0 router violations
     - 17,290
   * - r12_rebuild
     - ab5d526
     - GDS, byte-identical to r11_release
     - +10.3
     - 0
     - +5.5 ps at FF
     - 0 edges
     - 0 router violations
     - 17,290
   * - r13_gated
     - e8609cc (RTL 6abed7a)
     - GDS, ten sign-off checks: all pass
     - +4.9 (+15.8 in sign-off)
     - 0
     - +8.6 ps at FF (+8.6 in sign-off)
     - 0 edges
     - 0 router violations
     - 17,267
   * - r14_release
     - 9497454, clean checkout
     - GDS, whole sign-off: SIGNOFF PASS
     - +4.9 (+15.8 in sign-off)
     - 0
     - +8.6 ps at FF (+8.6 in sign-off)
     - 0 edges
     - 0 router violations
     - 17,267
   * - r15_pclk_gate
     - 9497454 with r15_pclk_gate/cts.diff
     - GDS, no sign-off
     - +3.3
     - 0
     - +6.9 ps at FF
     - 0 edges
     - 0 router violations
     - 17,192

r01: first placement at one lane
--------------------------------
90,371 to 92,386 cells, 17,394 flops, 39 macros. The worst paths ran from the lane's
``record_q`` through a 25-bit subtraction and the edge orientation select into ``edge_b_q``
(arrival 1,066 ps against 829 ps required). A third of the 300 worst endpoints started at
``scan_en``, which the layout SDC timed against the 909 ps clock with a 410 ps input delay.

Fix: both edge orientations are registered one step earlier, complemented product slices
remove three 51-bit carry chains, the box tests compare in parallel, and ``scan_en`` gets a
4 ns bound in the layout flow alone (both sign-off modes hold it constant).

r02: placement after the edge fix
---------------------------------
WNS moved from -237.1 ps to -43.9 ps and TNS from -15.9 ns to -0.42 ns, within the 45 ps
(5% of 909 ps) aim at placement. Worst endpoints are the lane's bin-box registers
(``by1_q``, ``by0_q``, -28 ps). SLVT is 9.4% of 99,173 placed cells. Not run: clock tree,
routing, hold repair, sign-off timing.

Runs between r02 and r05
------------------------
The clock tree, routing, ECO and final stages were first written on the r02 placement
(old RTL): WNS +7.9 ps at SS, hold +4.1 ps at FF, 8,325 router violations, 4,876 of them
V6 cut spacing from a second via array of the macro grid. Sign-off's slack and electrical
checks passed on that layout. Runs r03 and r04 placed the latency-cut RTL before the scan
enable fix; they are not recorded.

r05: final layout of the frozen RTL
-----------------------------------
RTL of commit 3d739fd (latency cut, end of batch on every pair), flow of commit 37da201,
8 threads, 7 minutes from placement to GDS and about 12 minutes with synthesis.

- Synthesis: 105,969 cells, 17,349 flops, 902 clock gates, 39 macros.
- Floorplan: die 384.912 x 174.96 um, core 380.592 x 170.64 um (64,944 um2), 63.0 %.
- Final: 121,967 standard cells, 17,249 um2, utilisation 65.1 %, SLVT 16.6 %.
- Setup at SS: WNS +1.1 ps in the flow (worst ``g_lane[0].u_lane.edge_c_q[50]``); shift
  mode +20.0 ps. Hold at FF: +8.7 ps with 4,937 hold cells (2.04 % of cell area).
- Clock: insertion 287.3 to 347.1 ps at SS, skew 59.8 ps over 17,000 flop and SRAM clock
  pins without derates; 301.7 to 364.5 ps and 62.8 ps with the 5 % derate
  (``clock_report.rst``, generated by ``make clock-report`` from ``flow/checks``).
- Router: 0 global-route overflow, 2,442 violations after the ECO. 1,246 lie between
  signal wires and the macro supply bars at the SRAM pin edges on M4.

- Whole sign-off (``signoff.txt``, figures in ``runs/signoff.csv``): SIGNOFF OPEN, 24
  checks pass; routing (2,531 router violations), drc (97 markers beyond the stock rules in
  141 of 702 windows), lvs (89 shorts) and rtl (114 registers) stay open. Setup +17.5 ps
  at SS and hold +9.3 ps at FF in sign-off's slack check.

Pictures: ``floorplan.png``, ``floorplan_grid.png``, ``place.png``,
``place_congestion.png``, ``cts.png``, ``route.png``, ``final.png``, ``final_clock.png``.
The whole sign-off run on this layout is summarised in ``signoff.txt``.


r06: reset bypass cells, pclk scan port, frozen outline, ECO in passes
----------------------------------------------------------------------
Commit dbb8dd0 (RTL change in ``afbin_dft`` for the crossings check), 8 threads.

- Cause: in the first whole sign-off (run r05) the crossings check found ``rst_n`` at the
  unit reset registers (``g_lane[0].reset_lane`` and 15 more) with ``test_mode`` held at 0.
  Synthesis had built the test-mode reset mux as an OA222 with the consensus term
  (pin term AND synchronised term), through which the pin still reaches the registers.
  The pclk scan chain ended at ``scan_out[0]``, which the SDC timed against clk.
- Fix: each reset mux is an instantiated AO22x1 cell; the pclk chain always takes
  ``scan_in[0]``/``scan_out[0]`` and the SDC times that pair against pclk; the shift-mode
  crossing entry, which matched nothing, is gone. The floorplan keeps the frozen outline
  (384.912 x 174.960 um) instead of solving it from each netlist. The ECO repeats its
  repair and reroute up to three times.
- Synthesis: 103,969 cells, 17,349 flops, 902 clock gates, 39 macros; 15,723 um2 after the
  scan swap, 62.7 % at the floorplan in the frozen outline.
- ECO: pass 1 from WNS -105.7 ps and hold -64.6 ps (extracted route); after pass 2 hold was
  -14.0 ps, after pass 3 +9.5 ps. Final: WNS +8.8 ps at SS, hold +9.5 ps at FF, 122,087
  cells, SLVT 19.0 %, hold cells 2.86 % of cell area.
- Clock regressed against r05: insertion 304.5 to 424.1 ps at SS, skew 119.6 ps
  (``clock_report.rst``). The routed trunk nets, all 329 clock nets that reach no register
  under the double-spacing rule, ran 1.5 to 4 times their half perimeter
  (``clknet_leaf_45_clk``: 235.8 um for 57.2 um).
- The crossings and structure checks pass on this layout. The whole sign-off run on it is
  in ``signoff.txt``.

r07: clock trunk rule on the first three levels
-----------------------------------------------
Commit f1806cf, 8 threads. Experiment at global route on the r06 tree (estimated wires,
SS): skew 195.6 ps with the rule on all 329 nets, 140.9 ps with the trunk allowed on M4 to
M7, 99.8 ps with no rule, 97.5 ps with the rule on the first three levels only, 113.5 ps on
the first five. The first three levels were kept.

- Final: WNS +10.0 ps at SS, hold +6.5 ps at FF, 120,741 cells, SLVT 19.2 %, hold cells
  2.21 % of cell area, utilisation 65.0 %, 2,569 router violations.
- Clock (``clock_report.rst``): insertion 306.4 to 383.6 ps at SS, skew 77.2 ps at SS,
  59.7 ps at FF, 65.1 ps at TT. The latest pins are in the lane's gated collect stages
  (``g_lane[0].u_lane.g_collect[2].held``); the level-2 trunk net ``clknet_2_0__f_clk``
  still routes 300.9 um for a half perimeter of 164.1 um.
- Project checks: hold buffers 2.20 %, SLVT 19.22 %, outline, scan flush of 16 chains and
  the 23 judge tests pass; the clock report fails on skew and 14 pins over 380 ps.

- Whole sign-off (``signoff.txt``, figures in ``runs/signoff.csv``): SIGNOFF OPEN, 24
  checks pass; routing (2,531 router violations), drc (97 markers beyond the stock rules in
  141 of 702 windows), lvs (89 shorts) and rtl (114 registers) stay open. Setup +17.5 ps
  at SS and hold +9.3 ps at FF in sign-off's slack check.

Pictures: ``floorplan.png``, ``floorplan_grid.png``, ``place.png``,
``place_congestion.png``, ``cts.png``, ``route.png``, ``final.png``, ``final_clock.png``.

rtl check after r07: crossbar order array packed
------------------------------------------------
The rtl check of the whole run on r07 listed 114 registers whose next state differed. All
of them read the crossbar's ``order`` array, declared ``[NUM_VIEWPORTS][ORDER_DEPTH]`` with
unpacked slots: Yosys stores each viewport's slots as one word with slot 0 at the top bit,
the reverse of the netlist's ``order[v][s]`` names. A next-state proof outside sign-off
matched every register once the bits were paired as Yosys stores them. Counterexample with
the names paired directly: walker idle with one queued marker for viewport 0, netlist
``order[0][0]`` = 0 and ``order[0][2]`` = 1; the netlist pops the marker, the RTL reading
heads the order with lane 1, which does not exist, and keeps it.

Fix: ``logic [ORDER_DEPTH-1:0][LANE_BITS-1:0] order [NUM_VIEWPORTS]``. Synthesis gives a
netlist byte-identical to r07's (sha256 c7e13f6c...), so the layout stands. ``signoff run
signoff/afbin.toml --only lock,design,bench,coverage,rtl`` on r07 with that RTL: lock,
design, bench (16 of 16) and coverage pass; rtl passes 7 of 8 items, the eighth being the
pending row, which is gone. 2,736 of 57,121 compare points rest on 20,000 random cycles.
The crossbar unit bench passes 8 of 8 runs.

r08: clean access to the SRAM pins
----------------------------------
Flow of commit 1180cf1 before its back gap and track rule, RTL of r07, 8 threads.

- Failing before (r07, ``r07_final/router_violations.rst``, generated by
  ``runs/classify_drc.py``): 2,569 router violations in the final database; 2,281 of them
  lay within 1 um of the pin edges of the 16 ``fakeregfile_128x64`` tables, 24 at the
  ``fakeram_256x64`` pools and none at the other masters. By the nearest pin: 1,394 in line
  with a supply bar, 714 at a bar's corner, 197 clear.
- Cause, on one macro (``g_vp[2].u_blw.u_odd_table``, pin ``rdata_out[2]``, net
  ``_019144_``): the router entered the pin from M5 through a V4 in the pin. The via's M4
  enclosure reaches 23 nm each side of the cut, so it ended 21 nm from the macro's own M4
  supply bar, which starts 48 nm inside the edge; the bar is wider than 24 nm, so the
  technology LEF asks 72 nm (SPACINGTABLE) and the end-of-line and corner rules fail with it.
  The ``fakeregfile`` obstruction on M4 starts at 100 nm, which leaves room for such vias.
  An M4 wire from the channel that ends on the pin adds no metal beyond the pin: that is how
  the router entered every ``fakeram_256x64`` pin, whose obstruction starts at 0, and those
  pins were clean although one in four lies in line with a bar.
- Fix: a V4 keep-out from 35 nm outside to 124 nm inside each pin edge of the masters
  whose bars stand less than 72 nm from their pins (38 macros), and a gap of one row
  between stacked macros (abutted, a pin 48 nm above the lower macro's obstruction failed
  the same 72 nm rule).
- The VDD-to-VSS short of r07's LVS (one group with ``_001194_`` and ``_001786_``) is the
  router's, not the grid's or a macro's: in r07's final violation report, net ``_042333_``
  shorts VDD on M4 at (207.300, 97.344) um, where its wire runs onto the supply bar of the
  ``g_vp[3]`` table 48 nm inside the pin edge, and shorts ``_001194_`` and ``_001786_`` on M6
  at (208.757, 97.088) and (209.317, 94.016) um, beside the same pin edge; other nets short
  VSS the same way. Of that report's 373 shorts, 151 join a routed wire to a macro bar on M4
  and the other 222 join routed signal wires on M5 to M7; none lies between grid shapes.
- After: 11 router violations, all between back-to-back macros 20 nm apart, none at a pin.
  WNS +10.6 ps at SS, hold +7.9 ps at FF. Clock skew 69.5 ps at SS after routing
  (``final_clock.png``).

r09: back gap; a table pair on the M5 grid
------------------------------------------
Back-to-back columns moved two sites apart. Route: 72 violations, 66 of them at the two
``g_vp[3]`` tables, whose pin edge sat at x = 206.928 um, so that each pin centre lay under an
M5 track (phase 0 of the 48 nm grid); every other table's pin centres lay 12 to 24 nm off a
track, with no violation. The router then put cuts into the keep-out (Cut Short with the
obstruction, V4). The ECO, which calls the router once a pass, ended at 316.

Fix: each column's pin edge moves down by up to one M5 pitch, so that the pin centres lie half
a pitch (24 nm) from the M5 tracks.

r10: frozen RTL with the commit fix, clock balance, no trunk rule
-----------------------------------------------------------------
RTL of commit 41b0096 (commit-busy bit), flow of faafa25, 8 threads. Synthesis 103,773 cells,
17,351 flops; 62.7 % at the floorplan in the frozen outline.

- First route (flow of 1180cf1 plus slit blockages): global routing overflowed 3 gcell edges
  in the one-row gaps between stacked tables, where it counted tracks that no wire can use
  beside the macros' obstructions. The gaps and the two-site back slits are now blocked on
  M1 to M4, short of the pin edges.
- The trunk rule: with it (3 nets ruled), the extracted skew after routing was 93.6 ps at SS
  against 40.0 ps at the tree, the east half of the block up to 50 ps late. Without it the
  same tree routed to 59.4 ps at SS (279.0 to 338.4 ps). Runs r08 and r09 had 69.5 and 61.7 ps
  with the rule.
- Detailed routing: 28 violations, then 25 and 16 in two further calls (the router goes on
  from its own wires). ECO pass 1: setup repair on extracted wires from WNS -127.3 ps, 3,484
  cells changed and 6,823 nets routed again: 73 violations, 0 after a second call. Pass 2:
  0. Pass 3 needed no repair.
- Clock balance (``flow/clock_balance.tcl``, ECO pass 1): the window 284.8 to 336.8 ps held
  16,962 of 16,985 clk sinks; one early branch was delayed and two late ones sped up; 46.5 ps
  on the wires before the pass, 47.1 ps after rerouting.
- Final: 122,189 cells, utilisation 65.2 %, SLVT 20.6 %, hold cells 2.41 % of cell area
  (``make hold-buffers``: 2.40 %), WNS +10.3 ps at SS, hold +5.5 ps at FF, 0 router
  violations (``router_violations.rst``).
- Clock report (``clock_report.rst``): skew 47.1 ps at SS, 41.4 ps at FF, 41.7 ps at TT;
  insertion 291.9 to 339.1 ps at SS. PASS.
- Project checks on r10: outline, hold-buffer and SLVT shares, floorplan check, scan flush of
  16 chains, four-state reset runs: all pass.
- The whole sign-off ran on the same flow from a clean checkout (``make signoff``, run
  r11_release), whose layout is byte-identical to r10's; its pictures are in
  ``r11_release/``.

r11_release: release 1.0
------------------------
``make signoff`` on a clean checkout of commit 861a947 with build/ empty (folder
/work/release, build/ linked to an empty cache folder), 07:13 to 10:07 UTC. Synthesis and
every layout stage gave files byte-identical to run r10 (``1_synth.v``, each stage's DEF,
the final hold report), as the flow runs at a fixed 8 threads.

- Project checks: clock report, hold-buffer share (2.40 %), SLVT share (20.62 %), outline,
  scan flush of the 16 chains, floorplan check and four-state reset runs: 7 of 7 pass.
- Whole sign-off (``signoff.txt``, ``signoff run signoff/afbin.toml -j 4 --record``, 2 h
  23 min): SIGNOFF PASS, 28 checks pass, 6 not applicable (frozen, antenna, rebuilt,
  levels, faults, record). Setup +18.4 ps at SS and hold +9.1 ps at FF; routing 0
  violations, 0 shorts and 0 opens of 132,262 signal nets; drc passes all 258 rules; lvs 0
  shorts; IR drop 0.78 % on VDD; mutants 26 of 30 and 19 of 20; gatesim 24 of 24; power
  251.3 mW on the workload run at TT.
- Clock report (``clock_report.rst``): skew 47.1, 41.4 and 41.7 ps at SS, FF and TT.

Pictures: ``floorplan.png``, ``final.png``, ``final_clock.png``; ``doc/layout.png`` was drawn
from this run's DEF by ``flow/overview.py`` in release 1.0.

r12_rebuild: one detailed-route procedure
-----------------------------------------
``make final BUILD=build/rt`` at 8 threads from synthesis, on commit ab5d526, which moves
the router calls of the route and ECO stages into ``flow/detailed_route.tcl``. The run
checks that the change leaves the layout as it was.

- ``1_synth.v``, ``5_route.def``, ``6_final.def`` and ``6_final.v`` equal those of run
  r11_release byte for byte. ``6_final.gds`` differs only in the dates of its BGNLIB and
  BGNSTR records (23,876,548 records compared, 0 differ otherwise).
- Router violations: 28, 25 and 16 in the route stage's three calls, 73 and 0 in the first
  ECO pass, 0 in the later passes, as in r11_release. Final: setup +10.3 ps at SS, hold
  +5.5 ps at FF.
- No sign-off run; the figures of r11_release stand for this layout.

b01_bench: sign-off's source checks on the bench with the interface-rule steps
------------------------------------------------------------------------------
The bench of commit 941265a adds steps for five interface rules to the runs ``commit``,
``flush`` and ``resets``; a later commit moves two repeated step sequences of those steps
into tasks (``wait_geo_quiet``, ``post_ctrl_at_setup``) and uses the bench's
``wait_commit_done``, with the same cycle counts in Verilator (181,607, 50,863 and 58,723)
and poppy (191,805, 50,793 and 58,633). The RTL is that of 41b0096, so no layout was
rebuilt. Excerpts in ``b01_bench/signoff.txt``.

- ``signoff --only design,bench,coverage,mutants -j 8`` on the tidied bench: 4 of 4 pass.
  Coverage 1396 of 1396 lines and 631 of 631 branches; mutants 27 of 30 (4 more proved
  equivalent, 17 among them) and 19 of 20; survivors 8, 16, 28 and 102.
- ``signoff --only mutants,gatesim -j 4`` on 941265a and the r11_release layout, beside
  other runs: gatesim 24 of 24 on both netlists; mutants 26 of 30 (3 more proved
  equivalent) and 19 of 20; mutant 17's equivalence proof did not finish there.

r13_gated: the first layout with SRAM clock gates
-------------------------------------------------
``make final`` at 8 threads on commit e8609cc, whose RTL (commit 6abed7a) puts a clock gate
on each of the 56 SRAM clock pins, then ``signoff --only
placement,macros,grid,routing,slack,clocks,electrical,bench,power,goals -j 8``. Excerpt in
``r13_gated/signoff.txt``; its layout is that of r14_release, whose pictures stand for both.

- Synthesis: 105,124 cells (103,773 in release 1.0), worst estimated slack -241.5 ps (-267.6
  ps in release 1.0); 56 ``ICGx8DC_ASAP7_75t_SL`` kept as instantiated.
- Placement: WNS -147.1 ps at SS (release 1.0: -147.9 ps). The worst slack into an SRAM
  gate's enable was 137.2 ps (``g_vp[1]`` even head/tail table, read gate), so no enable
  needed an RTL fix. On the final layout the least is 24.7 ps at SS (``g_vp[0]``, same gate;
  a query with the flow's parasitics outside sign-off).
- Clock-tree stage: 56 gates found, 55 taken off ``clk``, 55 placed at their pin edges and
  tapped on the ungated tree; mean register arrival 338.5 ps and leaf delay 35.1 ps on
  placement estimates; measured gate delays 32.3 to 36.8 ps. A first try stopped on
  ODB-0369: a gate held against repair can't be reconnected, so the hold now follows the
  tapping, and the ECO's balance step lifts it while it moves a gate.
- ECO: skew 73.3 ps at SS after routing, 55.7 ps after three passes; the balance step moved
  three gates of viewport 2. Flow: setup +4.9 ps at SS, hold +8.6 ps at FF, 0 router
  violations.
- Project checks: clock report passes (skew 56.1, 44.1 and 46.7 ps at SS, FF and TT; SRAM
  pins 308.0 to 356.7 ps at SS), hold buffers 2.18 %, SLVT 16.77 %, scan flush of 16 chains,
  four-state reset runs.
- Sign-off, ten checks: all pass. Setup +15.8 ps at SS, hold +8.6 ps at FF, clocks 16 of 16,
  electrical 13 of 13, routing 5 of 5, power 96.9 mW on the workload at TT (251.3 in release
  1.0), goals 4 of 4.
- Not judged here: the plane table's write gate on ``pclk`` was resized by the tree builder to
  ``ICGx2_ASAP7_75t_SL`` with a ``BUFx16f_ASAP7_75t_SL`` behind it (found afterwards in the
  power-by-class script's gate list); signoff/pending row ``pclk_sram_gate``.
- A make call of the checks at ``THREADS=4`` restamped and rebuilt synthesis, floorplan and
  placement under this run's final stages; the checks above were run on the final database by
  hand instead, and r14_release rebuilt everything from a clean checkout.

r14_release: release 1.1
------------------------
``make signoff`` on a clean checkout of commit 9497454 with build/ empty (folder /work/rel11,
build/ linked to an empty cache folder), 00:29 to 02:39 UTC on 2026-12-26. Synthesis and every layout stage gave
files byte-identical to run r13_gated (``1_synth.v``, ``6_final.def``), as the flow runs at a
fixed 8 threads.

- Project checks: clock report, hold-buffer share (2.18 %), SLVT share (16.77 %), outline,
  scan flush of the 16 chains, floorplan check and four-state reset runs: 7 of 7 pass.
- Whole sign-off (``signoff.txt``, ``signoff run signoff/afbin.toml -j 4 --record``,
  1 h 42 min): SIGNOFF PASS, 28 checks pass, 6 not applicable (frozen, antenna, rebuilt,
  levels, faults, record). Setup +15.8 ps at SS and hold +8.6 ps at FF; routing 0
  violations, 0 shorts and 0 opens of 132,259 signal nets; drc passes all 258 rules; lvs 0
  shorts and 0 opens; IR drop 0.34 % on VDD and 0.46 % on VSS; coverage 1396 of 1396 lines
  and 631 of 631 branches; mutants 27 of 30 (4 more proved equivalent) and 19 of 20,
  survivors 8, 17, 29 and 102; gatesim 24 of 24; equiv 17,407 of 17,407 registers; power
  96.9 mW on the workload run at TT; goals 4 of 4 (power_mw 96.901, at most 125).
- Release bars (``release_verdict.txt``, ``signoff run --release -j 6`` on the same database,
  02:34 to 04:15 UTC, after the ``--record`` run): ``SIGNOFF PASS afbin: 29 passed; not
  applicable: frozen, antenna, rebuilt, levels, faults``; record 20 of 20 figures within 2 %
  of runs/signoff.csv.
- Views: rebuilt from this database, ``make views-check`` 12 of 12.
- Power by class: ``power_by_class.rst`` (sign-off's workload run), ``power_busy.rst`` (own
  run of ``dr02_dr03`` on this run's final netlist). The own method on the workload of
  r11_release is in ``r11_release/power_workload_own.rst`` (251.68 mW against sign-off's
  251.31 mW).
- eqcheck: final netlist equal to the RTL, exit 0 in 97 s.

Pictures: ``final.png``, ``final_clock.png``; ``doc/layout.png`` was drawn from this run's DEF
by ``flow/overview.py`` until release 1.2.

r15_pclk_gate: the plane table's write gate held (trial, not on main)
---------------------------------------------------------------------
In release 1.1 the clock-tree builder resized the plane table's write gate on ``pclk`` to
``ICGx2_ASAP7_75t_SL`` and put a ``BUFx16f_ASAP7_75t_SL`` between it and the macro's
``wclk`` pin, because the stage took only the gates on ``clk`` off their net before the
builder. The patch ``r15_pclk_gate/cts.diff`` takes that gate off ``pclk`` too, places it at
the macro's pin edge after the builder, hangs it on the ``pclk`` tree net whose driver stands
nearest (123.6 um away) and holds it with the others. ``make final`` at 8 threads on commit
9497454 with the patch, in a scratch checkout:

- Clock-tree stage: 56 gates found, 55 taken off ``clk`` and 1 off ``pclk``, 56 placed. All
  56 are ``ICGx8DC_ASAP7_75t_SL`` in the final DEF, and the write gate drives ``wclk`` alone.
- The builder's ``clk`` tree changes with its input: mean register arrival 330.4 ps on
  placement estimates (338.5 in r14_release). ECO pass 3: setup -7.8 ps at SS; final stage:
  setup +3.3 ps at SS, hold +6.9 ps at FF, 0 router violations, hold cells 2.36 %.
- Clock report (``r15_pclk_gate/clock_report.rst``): pass, skew 52.8, 47.8 and 47.7 ps at SS,
  FF and TT; ``wclk`` at 159.2 ps at SS.
- Picture: ``r15_pclk_gate/final_clock.png``. Not run: sign-off, so there is no excerpt. The
  patch is not on main, which rebuilds release 1.1; it waits for a release of its own
  (signoff/pending row ``pclk_sram_gate``).


r17_spares: the release 1.2 flow in a scratch checkout
------------------------------------------------------
``make final`` at 8 threads in a scratch checkout, starting from the synthesis and floorplan
of run r14_release (content stamps equal), 2026-12-26. Two layouts:

- First, flow of commit 01d449b (spares and the held write gate, three ECO passes): the ECO
  stage's third pass started at +9.6 ps and ended at -83.7 ps at SS. Its slew repair
  buffered the net into ``u_rel.u_word_queue.head[55]`` with a ``BUFx2_ASAP7_75t_R`` in the
  channel east of viewport 2 that drove 43.6 fF across the viewport 3 table column (268.7 ps
  of slew, 304.5 ps in the next cell), and no pass was left to mend it.
- Second, flow of commit 9f9fc92 (a fourth ECO pass when the third leaves a miss; the flow of
  release commit 37acc16), from the routed database: pass 4 started at -83.7 ps and ended at +9.4 ps at SS, hold +8.2 ps at FF.
  This layout is the one that the release run r18_release rebuilt byte for byte.

Figures of the second layout:

- Placement stage: 132 spare clusters planned (32 on the centre lines of 5 channels, 95 on
  the 19 um grid, 5 added for reach), 2,244 cells, 302.2 um2. Slack after placement -169.6
  ps at SS (release 1.1: -147.1 ps).
- Clock-tree stage: 56 SRAM gates found, 55 taken off ``clk`` and 1 off ``pclk``; the write
  gate hangs on ``clknet_leaf_4_pclk``, 125.7 um away. All 56 are ``ICGx8DC_ASAP7_75t_SL``
  in the final DEF. Slack +0.5 ps at SS after the stage's repair.
- Final: 125,529 standard cells (2,244 of them spares), 65.7 % utilisation, SLVT 17.53 %,
  hold buffers 2.31 %, 0 router violations, setup +9.4 ps at SS, hold +8.2 ps at FF.
- Project checks (``make`` in the scratch checkout at commit 8800ed1): clock report
  (``clock_report.rst``: skew 51.8 ps at SS, 264 unused spare flops left out), spare report
  (``spares.rst``, ``spare_report.txt``), spare test (10 of 10 cases as expected; its closing count asked for 11 and failed, mended in
  commit 37acc16), floorplan check and its test
  (25 of 25), layout test (27 of 27), scan flush (16 chains, 17,351 flops, 264 unused spare
  flops left out) and its bad-input test (4 of 4), reset runs: all pass.
- Sign-off of the layout alone (``signoff run signoff/afbin.toml --only
  placement,macros,grid,routing,antenna,drc,lvs,corners,parasitics,slack,clocks,electrical,power,ir,size
  -j 4``, 6,618 s): ``SIGNOFF PARTIAL``, 14 checks pass (antenna not applicable), the rest
  not run; setup +13.7 ps at SS and hold +7.7 ps at FF; excerpt in ``signoff_partial.txt``.
  The whole sign-off of this layout is run r18_release.
- Picture: ``spares.png`` (``make spare-picture``, the spare clusters highlighted).

r18_release: release 1.2
------------------------
``make signoff`` on a clean checkout of commit 37acc16 with build/ empty (folder /work/rel12,
build/ linked to an empty cache folder), 10:50 to 13:30 UTC (159 min 53 s) on 2026-12-26. Synthesis and every
layout stage gave files byte-identical to run r17_spares (``1_synth.v``, ``6_final.def``), as
the flow runs at a fixed 8 threads.

- Project checks: clock report (skew 51.8, 42.4 and 40.8 ps at SS, FF and TT), hold-buffer
  share (2.31 %), SLVT share (17.53 %), outline (65.69 %), scan flush of the 16 chains (264
  unused spare flops left out), floorplan check, spare report and four-state reset runs: 8 of
  8 pass.
- Whole sign-off (``signoff.txt``, ``signoff run signoff/afbin.toml -j 4 --record``): SIGNOFF PASS, 28 checks pass, 6 not applicable (frozen, antenna, rebuilt, levels, faults,
  record), 6,941 s. Setup +13.7 ps at SS and hold +7.7 ps at FF; routing 5 of 5; drc 3 of 3;
  lvs 0 shorts and 0 opens of 133,529 nets; IR drop 0.32 % on VDD and 0.33 % on VSS; coverage
  1396 of 1396 lines and 631 of 631 branches; mutants 27 of 30 (4 more proved equivalent) and
  19 of 20, survivors 8, 17, 29 and 102; gatesim 24 of 24; equiv 17,407 of 17,407 registers;
  power 96.9 mW on the workload run at TT; goals 4 of 4. ``--record`` wrote 18 figures to
  runs/signoff.csv.
- Release bars (``release_verdict.txt``): ``signoff run signoff/afbin.toml --release -j 4`` on the same database,
  13:30 to 15:25 UTC (114 min), after the ``--record`` run: ``SIGNOFF PASS afbin: 29 passed;
  not applicable: frozen, antenna, rebuilt, levels, faults``; record 20 of 20 figures within
  the bar of runs/signoff.csv.
- Views: rebuilt from this database, ``make views-check`` 12 of 12 and ``make
  views-bad-inputs`` 11 of 11 failing as expected (``views_check.txt``).
- Power by class: ``power_by_class.rst`` (sign-off's workload run), ``power_busy.rst`` (own
  run of ``dr02_dr03`` on this run's final netlist: 88.09 mW).
- Spare report: ``spares.rst``; clock report: ``clock_report.rst``.

Pictures: ``final.png``, ``final_clock.png`` (the final stage's, reduced to 1,200 pixels);
``doc/layout.png`` is drawn from this run's DEF by ``flow/overview.py``; the spare clusters of
the same layout are in ``r17_spares/spares.png``.

- eqcheck: synthesised netlist exit 0 in 132 s and final netlist exit 0 in 108 s, in the ``.ci/run``
  of commit 37acc16 (its ``1_synth.v`` and ``6_final.def`` equal this run's byte for byte).

r16_eco_trial: metal-only ECO trial
-----------------------------------
The neutral patch ``r16_eco_trial/neutral.patch`` (net ``_033273_`` re-driven through
``spare_c108_inv0`` and ``spare_c108_inv1``) through ``flow/spare_eco.tcl`` on the database
of run r18_release, 2026-12-26; ``r16_eco_trial/README.rst`` gives every command and figure.

- Stage: 78 s at 8 threads, 4 nets routed again on M2 to M4 in 5 s, 0 router violations,
  810,580 instances unchanged (``spare_eco.rpt``).
- ``signoff run signoff/afbin_eco.toml --only frozen,routing,drc,lvs,equiv,slack,clocks,electrical -j 3``,
  13:22 to 15:25 UTC: 8 passed (``signoff.txt``); frozen 0 cells added, removed, resized or
  moved, 4 nets rerouted, V4 and above unchanged; setup +13.7 ps at SS, hold +7.7 ps at FF.
- Clock report of the variant (``clock_report.rst``): pass, skew 51.8, 42.4 and 40.8 ps.
- Picture: ``eco.png``. The first runs on a candidate layout are in ``r16_eco_trial/candidate``.

r19_fifo: the FIFO and probe RTL in a scratch checkout
------------------------------------------------------
``make final`` at 8 threads in a scratch checkout of the RTL of commit 8a51c0c (input FIFO,
flush count, probe arming), 2026-12-27. The run was repeated from the stage that each fix
changed; the layout of its last pass is the one recorded here.

- Placement first stopped in the scan stitch: the timing-driven placement's repair had built a
  ``scan_en`` tree 17 cells deep, past the stitch's walk limit of 16. Commit 095d67b raises the
  limit to 64.
- With the flow of release 1.2, the ECO stage ended at -15.4 ps of setup at SS (worst
  ``u_rel.u_word_queue.head[13]``, launched at 382.0 ps and captured at 311.2 ps of clock
  arrival) and 77.9 ps of ``clk`` skew at SS without derates, over the clock report's 60 ps.
  The clock balance had reached 78.6 ps. The tree builder had put a second leaf level in the
  middle of the die: 11 leaf buffers behind ``clkbuf_leaf_138_clk`` and 8 behind each of
  ``clkbuf_leaf_142_clk`` and ``clkbuf_leaf_144_clk``, with all their sinks 15 to 30 ps past
  the window, and sizing those leaves gained nothing.
- Commit c724063 moves the driver of such a branch to an earlier net within 60 um, as for an
  SRAM clock gate, tries the next best net when a move would make the latest sink elsewhere
  more than 1 ps later, and balances in all four ECO passes. The skew after each pass's
  balance: 64.5, 59.0, 54.7 and 53.2 ps at SS.
- Final stage: setup +11.3 ps at SS, hold +8.9 ps at FF, 125,881 standard cells, SLVT
  15.9 %, utilisation 65.8 %.
- Project checks on this layout: clock report pass (``clock_report.rst``: skew 53.2 ps at SS,
  42.5 ps at FF), hold buffers 2.97 %, SLVT 15.88 %, outline 65.76 %, spare report pass
  (largest distance 13.0 um). Not run: sign-off; the release run r20_release rebuilt this
  layout byte for byte on a clean checkout, so its pictures and sign-off excerpt
  (``r20_release/final.png``, ``r20_release/signoff.txt``) stand for this run too.

r20_release: release 1.3
------------------------
``make signoff`` on a clean checkout of commit c724063 with build/ empty (folder /work/rel13,
build/ linked to an empty cache folder), 01:41 to 03:09 UTC (88 min) on 2026-12-27. Synthesis
and every layout stage gave files byte-identical to run r19_fifo (``1_synth.v``,
``6_final.def``), as the flow runs at a fixed 8 threads.

- Project checks: clock report (skew 53.2, 42.5 and 44.1 ps at SS, FF and TT), hold-buffer
  share (2.97 %), SLVT share (15.88 %), outline (65.76 %), scan flush of the 16 chains (17,386
  flops; 264 unused spare flops left out), floorplan check, spare report and four-state reset
  runs: 8 of 8 pass.
- Whole sign-off (``signoff.txt``, ``signoff run signoff/afbin.toml -j 4 --record``, 02:03 to
  03:09 UTC): SIGNOFF PASS, 28 checks pass, 6 not applicable (frozen, antenna, rebuilt,
  levels, faults, record). Setup +19.9 ps at SS and hold +8.5 ps at FF; IR 0.44 % on VDD and
  0.38 % on VSS; lvs 0 opens of 134,027 nets; coverage 1405 of 1405 lines and 631 of 631
  branches; mutants 27 of 30 and 19 of 20 (survivors 8, 17, 29, 102); gatesim 24 of 24;
  equiv 17,442 registers; power 96.74 mW on the workload at TT.
- Release bars (``release_verdict.txt``, ``signoff run signoff/afbin.toml --release -j 4``,
  03:21 to 04:37 UTC): SIGNOFF PASS, 29 checks pass, record 20 of 20.
- Views: rebuilt from this database, ``make views-check`` 12 of 12 and ``make
  views-bad-inputs`` 11 of 11 failing as expected (``views_check.txt``).
- eqcheck: synthesised netlist exit 0 in 77 s and final netlist exit 0 in 73 s.
- Power by class: ``power_by_class.rst`` (sign-off's workload run: 51.5 mW of instances and
  45.2 mW of fixed macro figures).

Pictures: ``final.png``, ``final_clock.png`` (the final stage's, reduced to 1,200 pixels);
``doc/layout.png`` is drawn from this run's DEF by ``flow/overview.py``.

b02_latency: the latency run with lone primitives behind culled pairs
---------------------------------------------------------------------
``signoff run signoff/afbin.toml --only bench --record`` on the RTL of release 1.3 (commit
c724063), with the latency vectors of two later commits. Excerpt of the second in
``b02_latency/signoff.txt``.

- Commit 750bda5: one-bin primitives behind 0 to 7 culled pairs (masks 0x80 to 0xFF,
  viewports 0 to 6 1e5 px off the screen) measured 25, 28, ..., 46 cycles; the run's figure
  was 46, recorded in runs/signoff.csv.
- Commit a1926ac, 2026-12-27 07:03 UTC, 58 s: bench 16 of 16 items pass. Primitives of 17
  bins behind the same 0 to 7 culled pairs measure 27, 30, ..., 48 cycles, and the corner-bin
  case of SR-6 (whole-viewport box, only bin (15, 15) hit) behind seven measures 48, so the
  run's figure is 48 (``FIGURE first_append_cycles 48``, 24,461 cycles; ``make bench`` in
  poppy gives the same two figures). ``--record`` renewed ``bench_first_append_cycles`` to
  48. The one-bin cases gave 46, the figure listed for the miss before.
