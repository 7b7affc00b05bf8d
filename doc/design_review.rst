Design review
=============

The plan was reviewed by reading the requirements and the plan, and a second round of
cases was raised later. The tables keep each finding, its fix and the test that covers it.
"Model" means a unit test of the reference model that passes. Bench runs are listed by
name. Each bench run named here passes on the RTL in the two-state and the four-state
simulator.

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-01
     - A culled, rejected or mask-0 pair leaves no token, so a batch can never close.
     - Serious
     - Null tokens from the replicator and lanes, end-of-pair marker after every walk.
     - Model test, bench run dr01
   * - DR-02
     - A front-facing near-plane pair is culled on its projected area.
     - Serious
     - Flagged pairs skip facing, area and screen tests.
     - Model test, bench run dr02_dr03
   * - DR-03
     - A pair with no projection does not fit a 256-bit record.
     - Serious
     - Extended record of two IDs and two beats.
     - Model test, bench run dr02_dr03
   * - DR-04
     - A reset of one domain alone makes a false commit or flush.
     - Serious
     - Crossing flops reset by either reset, and the buffer index held in the core only.
     - Bench run resets: ``rst_n`` alone and ``presetn`` alone, each when idle, during traffic
       and during a release, and ``rst_n`` at 14 points across a flush write (7 points 1 ``clk``
       cycle apart, from 4 cycles before to 2 after the write's access edge, each after an even
       and after an odd number of flushes). Bench run commit: ``presetn`` at 82 points 2 ``clk``
       cycles apart and ``rst_n`` at 28 points 6 ``clk`` cycles apart across a commit
       handshake, and APB resets behind a held lane. Bench run flush: ``presetn`` at 37 points
       2 ``clk`` cycles apart across a flush handshake.
   * - DR-05
     - A reset misses registers behind a closed clock gate.
     - Serious
     - Clock-gate enable ORed with the synchronised reset.
     - Writer unit bench (mutant of the gate enable caught), bench run resets
   * - DR-06
     - The first append of a sliver comes after 35 cycles.
     - Serious
     - Walker descent that queues its first hit group 2 cycles after admission. The latency
       run measures 27 cycles, 30 with a rejected first pair.
     - Walker unit bench, bench run latency
   * - DR-07
     - FIFO write/read alternation halves the rate.
     - Serious
     - Reads first, writes in free cycles, bypass when empty.
     - FIFO unit bench, bench runs workload and append_same_bin
   * - DR-08
     - Chunk reservation closes a batch too early.
     - Serious
     - Unused reservations return on the end-of-pair marker.
     - Model test, admission unit bench, bench runs dr08 and pool_short
   * - DR-09
     - East macro rows cannot face their pins inward and do not fit.
     - Serious
     - Full-height macro columns paired across writer channels.
     - Floorplan check on run r10 (macro orientation and pin sides pass), and the
       Floorplan document, section Macro placement
   * - DR-10
     - Hold repair at macro inputs exceeds the 7% cap.
     - Serious
     - Shared write buses on paired macros.
     - Hold-buffer share check on the routed netlist of run r10: hold buffers are 2.40% of
       cell area, against 7%
   * - SR-1
     - Under a mirrored viewport, det[x y w'] gives the wrong facing for extended pairs.
     - Serious
     - Extended pairs are not culled on facing.
     - Model test, bench run dr02_dr03
   * - SR-2
     - After a core reset alone the block may bin with an unwritten table buffer.
     - Serious
     - tables_valid cleared by core reset holds geo_ready low until the next commit.
     - Model test, bench run resets
   * - SR-3
     - A flush strands primitives queued before it.
     - Serious
     - The flush becomes an in-order token behind them.
     - Model test, FIFO unit bench, bench run flush
   * - SR-4
     - Extended records need a viewport transform that a commit can change.
     - Serious
     - Extended records carry Xh and Yh in homogeneous screen coordinates.
     - Model test, lane unit bench, bench run commit
   * - SR-5
     - A commit has swapped the index and waits for a pair of the old buffer that a stalled
       release holds in the lane with table reads left. An APB reset alone clears the commit
       pending flag, so after one STATUS read the PLANE writes are taken, and they land in
       the old buffer before the held pair reads it.
     - Serious
     - The status snapshot carries a commit-busy bit (swap waiting or old buffer draining),
       which the core keeps across an APB reset alone. STATUS[2] reads 1 and PLANE writes
       are refused until the core acknowledges.
     - Bench run commit, three rounds of an APB reset behind a held lane: all 48 writes of
       each round are refused and the held pair is projected with one configuration. Before
       the fix the run failed in both simulators (the held pair read table words written
       after the reset).
   * - SR-6
     - A triangle whose box covers the whole viewport but which touches only bin (15, 15),
       behind a rejected pair of the same primitive on the same lane, may take more than 30
       cycles to its first append.
     - Serious
     - None. The descent reaches the last group in 3 cycles like any other, so the first
       append comes 27 cycles after acceptance plus 3 for the rejected pair. Each further own
       pair ahead on the lane adds 3 cycles: a pair of more than one bin behind seven culled
       pairs takes 48 cycles, a one-bin pair 46, over the goal of 30. The goal is missed and
       stands open in signoff/pending.
     - Bench run latency: this case is limited to 30 cycles by its vectors and measures 30;
       this case behind seven culled pairs measures 48, primitives of 17 bins behind 0 to 7
       culled pairs 27 to 48 cycles, one-bin primitives 25 to 46 (run b02_latency, commit
       a1926ac).

Release 1.1: SRAM clock gating
------------------------------

Release 1.1 gives every SRAM clock pin a clock gate of its own, opened by the access that the
macro takes at that edge. The change was reviewed against the design as released: the RTL, the
bench's macro models, the clock-tree and balance scripts and the kit's macro Liberty. Two
serious findings came out of it, and both are fixed in the design. Run r13_gated is the first
layout of the gated design and covers both; run r14_release rebuilt that layout byte for byte
from a clean checkout and signed it off. In r13_gated the clock-tree stage found 56 gates, took
the 55 on ``clk`` off the net, placed them at their pin edges and tapped them on the ungated
tree. The clock report passes at SS, FF and TT: the 55 SRAM pins on ``clk`` arrive from 308.0 to
356.7 ps at SS, and the skew over flops and SRAM pins is 56.1, 44.1 and 46.7 ps. Sign-off's
clocks (16 of 16 items) and electrical (13 of 13) checks pass on it. The plane table's write
gate on ``pclk`` was resized by the tree builder in that layout (specification, section
Clocks), which the fix of PR-01 does not cover yet.

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - PR-01
     - The design's clock gate ``afbin_icg`` (``ICGx1_ASAP7_75t_R``) is too weak for a macro
       clock pin of 25 fF. Into 26 fF it takes 188 ps and gives 371 ps of slew at SS (228 ps
       of slew at TT). All 56 SRAM clock pins then fail sign-off's clocks and electrical
       checks. They arrive at 467 to 494 ps at SS against the limit of 380 ps, with about
       200 ps of skew. No choice of tree net mends this, because the gate's delay grows 2.35
       times from FF to SS and the tree's only 1.45 times.
     - Serious
     - A gate wrapper for the SRAMs alone, ``afbin_icg_ram``, on ``ICGx8DC_ASAP7_75t_SL``, with
       its size held against repair. Into 26 fF it takes about 29, 21 and 16 ps and gives 37,
       25 and 19 ps of slew at SS, TT and FF. Its delay is within 2 ps of the
       ``BUFx12f_ASAP7_75t_SL`` pin buffer of release 1.0 at each corner. The specification
       names it (section Clocks).
     - Clock report per macro at SS, TT and FF, and sign-off's clocks and electrical checks on
       the gated layout, run r13_gated
   * - PR-02
     - The clock-tree stage of release 1.0 takes a macro clock pin off ``clk`` only when the
       pin's net is ``clk``. Behind a gate it finds none of the 55 pins and builds no pin
       buffers, and the tree builder balances the gates' clock inputs to the register leaves.
       Every macro pin then arrives one gate delay late, at about 368 ps at SS, while the
       register window ends near 352 ps. The balance step finds only the SRAM pin buffers, by
       name, so it cannot move the gates either.
     - Serious
     - The clock-tree stage takes the clock inputs of the SRAM gates off ``clk`` before the
       builder runs, places each gate at its macro's pin edge and joins it to the ungated tree
       net that its measured delay calls for. The balance step may move these gates between
       tree nets as it moved the pin buffers.
     - Clock-tree stage report (gates found, placed and tapped) and the clock report at SS,
       TT and FF, run r13_gated


Release 1.2 change
------------------

The plan of release 1.2 (spare cells in the base layers and a metal-only ECO stage) was read
against the placement, stitch, clock-tree and final stages, the project's layout checks and
their tests, and the kit's cell sizes. Run r17_spares is the layout of the release flow in a
scratch checkout; run r18_release rebuilt it from a clean checkout; run r16_eco_trial is the
ECO trial.

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - SP-01
     - Unused spare ``SDF*`` flops lie on no chain. In the layout of run r17_spares the chains
       hold 17,351 flops of the 17,615 scan flops (264 are spares), so the scan flush's chain
       count and the floorplan check's scan rule of release 1.1 fail on it.
     - Serious
     - Both leave out a cell named ``spare_*`` whose ``CLK`` and ``SI`` are tie-driven; a used
       spare counts again. Both still fail on a flop that is no spare with a tied clock.
     - Scan flush (16 chains, 17,351 flops, 264 unused spare flops left out) and floorplan
       check on the layout of run r17_spares; tests/scan/bad_inputs.sh and the floorplan
       check's bad-input test, each with a tied-clock flop that is no spare
   * - SP-02
     - A spare flop's tied ``CLK`` has no clock and no arrival. On the layout of run
       r17_spares the clock report of release 1.1 exits 2 ("clock pins on none"), and its power
       split stops on ``spare_c000_dff0``, a flop with no traced clock.
     - Serious
     - Both leave out an unused spare (named ``spare_*``, clock pin tie-driven); a used spare
       is judged against 380 ps and 60 ps like any flop.
     - Clock report (pass, 264 unused spare flops left out) and power split on the layout of
       run r17_spares; their bad-input tests with a tied-clock flop that is no spare
   * - SP-03
     - Spares inserted right after global placement stop the placement stage: the stitch
       traces every ``SDF*`` clock to a port and moves every tied clock-gate test enable onto
       ``scan_en``.
     - Serious
     - The placement stage inserts the spares after the scan stitch and before
       ``repair_design``.
     - Placement stage log of run r17_spares: 132 clusters, 2,244 cells placed after the
       stitch, 16 chains as before
   * - SP-04
     - With a pin-access exclusion along each whole channel, no spare could stand in a channel,
       and the eight writers there would lie beyond the 15 um reach (the plan's review; not
       measured in a run here).
     - Serious
     - One cluster on each channel's centre line every 26 um or less of height (6 or 7 a
       channel, 32 in all), clear of the halos and of a 2.3 um pin strip beside each.
     - Spare report of run r17_spares: largest distance from a standard cell to a cluster
       13.0 um in the channels and at most 13.0 um in every region
   * - SP-05
     - The mix and count cannot meet a budget of 1 % of cell area.
     - Serious
     - Budget about 1.7 % of cell area; floorplan utilisation unchanged, since the spares come
       after the floorplan.
     - Spare report of run r17_spares: 302.2 um2, 1.71 % of 17,630 um2; utilisation 62.9 % at
       the floorplan and 65.7 % final
   * - SP-06
     - A disconnect or connect on a ``dont_touch`` spare stops the ECO stage (ODB-0370,
       ODB-0369).
     - Serious
     - The ECO stage lifts ``dont_touch`` from the spares and tie nets that the patch names.
     - ECO stage log of run r16_eco_trial
   * - SP-07
     - A trial judged by frozen, routing, drc, lvs and equiv alone leaves out timing and the
       tree, while the router also moves neighbouring wires and clock trunks.
     - Moderate
     - The trial adds sign-off's slack, clocks and electrical checks and the project's clock
       report.
     - Sign-off excerpt and clock report of run r16_eco_trial
