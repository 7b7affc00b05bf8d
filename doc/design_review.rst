Design review
=============

The plan was reviewed by reading the requirements and the plan, and a second round of
cases was raised later. The table keeps each finding, its fix and the test that covers it.
"Model" means a unit test of the reference model that passes. Bench runs are listed by name.
Each bench run named here passes on the RTL in the two-state and the four-state simulator.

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
     - Bench run resets; ``presetn`` swept across the flush handshake at 37 points in bench run
       flush; APB resets behind a held lane in bench run commit. No run sweeps ``rst_n`` across
       a handshake.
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
     - None needed. The descent reaches the last group in 3 cycles like any other, so the
       first append comes 27 cycles after acceptance plus 3 for the rejected pair.
     - Bench run latency, whose vectors limit this case to 30 cycles. It measures 30 cycles
       in both simulators.
