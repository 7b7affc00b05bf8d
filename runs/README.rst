Runs
====

Every figure comes from the SS corner, with placement parasitics, on the commit named.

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
