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
     - Crossing flops reset by either reset; index in the core only.
     - Bench run resets, reset sweeps across the commit and flush handshakes in bench runs commit
       and flush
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
     - Floorplan of run r02, doc/floorplan.rst
   * - DR-10
     - Hold repair at macro inputs exceeds the 7% cap.
     - Serious
     - Shared write buses on paired macros.
     - Open: needs the routed netlist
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
