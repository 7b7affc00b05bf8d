=========
Floorplan
=========

Archerfish-BIN is placed as one flat block in which data flows from west to east. Primitives
enter on the west edge, pass the input FIFO and the replicator, and are set up in two lane
stripes. The bin-list writers and their 36 list and record macros fill the east part of the
core in full-height columns, and the output buffer sends beats out on the east edge. The APB
block sits in the north-west corner next to its pins.

The layout is built by two stage scripts, ``flow/floorplan.tcl`` and ``flow/place.tcl``. Each
reads the database named in ``IN`` and writes ``OUT`` with a DEF beside it. The floorplan
stage sources ``flow/macros.tcl``, ``flow/scan_swap.tcl``, ``flow/pins.tcl`` and
``flow/pdn.tcl``; the placement stage sources ``flow/scan_stitch.tcl``. Their settings are in
``flow/config.tcl``. Each stage writes a short report and its pictures into ``reports/`` and
``pictures/`` beside its database. Each picture takes a session of OpenROAD's viewer; set
``PICTURES=0`` to leave them out.

All figures in this document come from one pair of runs, called the reference run below. It
took the netlist that the current RTL gave on 24 December 2026 (159,250 cells, 25,121
flops, all 40 macros, worst estimated slack -298 ps at synthesis) through both stages, and
its databases, reports and pictures are in ``build/fp/final``.
That netlist is larger than the planned 85,000 cells, so the outline will change as the RTL
changes.

Outline
=======

The die is a 2.2:1 rectangle sized for 63 % starting utilisation. The floorplan script
computes it from the netlist at every run, so it follows the RTL until the outline is
frozen. You get the figures as follows.

1. Standard-cell area is the sum of the LEF footprints, with every flop counted as its
   scan twin (``SDFHx1`` to ``SDFHx3`` for ``DFFHQNx1`` to ``DFFHQNx3``).
2. Macro area is that of the 39 macros at one lane, counted from the netlist
   and never less than the planned count of each.
3. Tap area is estimated from the row count and the tap distance, and the estimate is
   repeated until the die settles.
4. The core area is the sum over 0.63. The die is the core plus a margin of 2.16 um
   (eight rows) on each side, with width 2.2 times height. The core height is rounded up
   to whole rows of 0.27 um.

While the netlist is partial and its cell area lies below the plan's first estimate of
13,000 um2, that estimate sizes the die instead.

.. list-table:: Outline of the reference run
   :header-rows: 1
   :widths: 50 25 25

   * - Quantity
     - Value
     - Unit
   * - Flops
     - 25,121
     -
   * - Cell area in the netlist
     - 21,852
     - um2
   * - Cell area after the scan swap
     - 23,684
     - um2
   * - Macro area (40 macros)
     - 24,928
     - um2
   * - Tap and end-cap area, estimated (placed)
     - 376 (364)
     - um2
   * - Core area
     - 77,769
     - um2
   * - Utilisation at the floorplan
     - 63.0
     - %
   * - Die
     - 420.552 x 191.160
     - um
   * - Core
     - 416.232 x 186.840
     - um
   * - Rows
     - 692
     -

Macro placement
===============

Every signal pin of the kit's SRAM macros lies on the macro's west edge on M4. Only the
orientations R0, MY, MX and R180 are used, so a pin edge faces west (R0) or east (MY) and
never north or south. The script finds macros by master name and groups them by the
``g_lane[i]`` and ``g_vp[v]`` index in their instance path, so it places any netlist that
keeps those names. It never names a full instance path.

.. list-table:: Macro groups
   :header-rows: 1
   :widths: 16 20 24 12 28

   * - Group
     - Master
     - Position
     - Orientation
     - Reason
   * - Input FIFO (2)
     - ``fakeram7_64x256``
     - Flush with the west core edge, one above the other around mid-height
     - MY below, R180 above
     - Beside the ``geo_*`` pins. Both pin edges face east to the input flops and the
       replicator. Wires from the pins cross the macros on M5 and M6.
   * - Plane tables (1 per lane)
     - ``fakeregfile_64x64``
     - Lane 0 in the south-west corner, lane 1 in the north-west corner
     - MY
     - At the west end of each lane's stripe, pins facing the lane. The write port is on
       ``pclk`` and has 10 ns, so the long way from the APB block to lane 0 costs nothing.
   * - Viewports 0 to 5
     - ``fakeram_256x64`` (2), ``fakeregfile_128x64`` (2)
     - One column per viewport, two pools below two head/tail tables, in pairs 1 to 3
     - MY west of a channel, R0 east of it
     - Each viewport's four macros face the channel that holds its writer ``blw[v]``.
   * - Viewports 6 and 7 with the record store
     - ``fakeram_256x128``, ``fakeram_256x64``, ``fakeregfile_128x64``
     - Pairs 4 and 5, one record macro under one pool and one table in each column
     - MY west of a channel, R0 east of it
     - The record store sits nearest the output buffer and the ``rast_*`` pins. Each
       channel holds one writer and one record bank.

Columns start at the south core edge and their macros abut from bottom to top. Pairs abut
back to back, and the east-most column leaves a strip of 12.96 um for the output buffer at
the east core edge. The macros of each column keep their pin edges flush on the channel
side, so the narrower tables leave a pocket at the back of the column. These pockets open
to the strip of rows above the columns.

.. list-table:: Columns of the reference run (x in um from the die origin)
   :header-rows: 1
   :widths: 10 30 30 15 15

   * - Pair
     - West column (MY)
     - East column (R0)
     - West x
     - Height
   * - 1
     - Viewport 0
     - Viewport 1
     - 162.432
     - 151.2
   * - 2
     - Viewport 2
     - Viewport 3
     - 211.032
     - 151.2
   * - 3
     - Viewport 4
     - Viewport 5
     - 259.632
     - 151.2
   * - 4
     - Record bank 0 high, viewport 6 pool 0 and even table
     - Record bank 0 low, viewport 6 pool 1 and odd table
     - 308.232
     - 159.6
   * - 5
     - Record bank 1 high, viewport 7 pool 0 and even table
     - Record bank 1 low, viewport 7 pool 1 and odd table
     - 356.832
     - 159.6

The east region starts at x = 162.43 um and takes 61.5 % of the core width. The tallest
column (159.6 um) leaves 27.24 um of the 186.84 um core for the strip of rows above the
columns. The script stops with an error when a column is taller than the core.

The plan's first packing mixed columns of tables only with columns of pools. No such packing
puts each viewport's two pools and two tables on one channel, because every channel then
holds an odd number of pools or more tables than pools. A column per viewport does, at the
cost of ten columns of 16.72 um (167.2 um of macro width against the plan's 150.5 um).

Channels and keep-outs
----------------------

Each channel is 15.12 um wide between pin edges. Rows are cut 1.08 um (four rows, 20 sites)
around every macro, which leaves rows of 12.96 um in a channel and keeps cells clear of the
pin edges. M1 to M4 are blocked over every macro by the macros' own LEF obstructions; the
script checks that each master's obstructions cover its whole area on each of these layers
and stops otherwise. M5 to M7 route over the macros.

Channels of 12.96 um and 19.44 um were tried on the same netlist and placed worse.

.. list-table:: Channel width trials (density 0.60, no threshold recovery)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Channel
     - WNS
     - TNS
     - Global-route edges over adjusted capacity
   * - 12.96 um
     - -311.7 ps
     - -276.8 ns
     - 1,110
   * - 15.12 um
     - -276.9 ps
     - -230.4 ns
     - 899
   * - 19.44 um
     - -304.5 ps
     - -307.4 ns
     - 1,238

Pins
====

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 30 15 35 20

   * - Ports
     - Edge
     - Span in the reference run
     - Layer
   * - ``geo_valid``, ``geo_ready``, ``geo_data[415:0]``
     - West
     - The middle 55 % of the height (y 43.0 to 148.2 um)
     - M4
   * - ``rast_valid``, ``rast_ready``, ``rast_data[271:0]``
     - East
     - The middle 55 % of the height (y 43.0 to 148.2 um)
     - M4
   * - ``pclk``, ``presetn``, ``apb_*``
     - North
     - The west 30 % of the width (x 2.2 to 126.2 um)
     - M5
   * - ``clk``
     - South
     - Fixed at x = 12.52 um, just east of lane 0's plane table
     - M5
   * - ``rst_n``, ``scan_en``, ``test_mode``
     - South
     - West of the first scan pair (x 2.2 to 20.5 um)
     - M5
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - South
     - Sixteen pairs spread evenly from x = 22 um to the east end, 2 um apart in a pair
     - M5

M4 is the kit's lowest horizontal layer above the rails and M5 its lowest vertical one,
which are also the platform's pin layers. Pins keep two tracks apart. Within each span the
pin placer orders the pins by the cells they reach.

Power grid and taps
===================

Power enters through the M7 straps, which are the block's supply pins. The SoC's upper mesh
drops onto them, so the block's grid carries current from M7 down to the rails and no
further than one strap pitch sideways.

.. list-table:: Grid
   :header-rows: 1
   :widths: 15 20 20 45

   * - Layer
     - Width
     - Pitch
     - Use
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - Rails on every row boundary
   * - M5
     - 0.12 um
     - 2.16 um
     - Straps over the rows, joined to the rails by via stacks from M2
   * - M6
     - 0.288 um
     - 4.32 um
     - Straps across the whole core, over the macros too
   * - M7
     - 0.544 um
     - 10.8 um
     - Supply pins
   * - M5 over macros
     - 0.12 um
     - 2.16 um
     - Macro grid on every macro, joining its M4 supply bars to the M6 straps

The vias between M6 and M7 use a cut pitch of 0.34 by 0.08 um, in the core grid and the
macro grid alike, since the stock via arrays stand too close for the rule deck's V6
spacing. ``check_power_grid`` found every shape of VDD and VSS connected in the reference
run. The generator left out 200 vias between M5 and M6 where an M6 strap straddles the
boundary of two abutting macros, so that strap half meets each macro's M5 strap.

``TAPCELL_ASAP7_75t_R`` serves as tap and end cap, with taps 25 um apart as the platform
sets. The reference run placed 2,387 taps and 10,082 end caps (364 um2). The sign-off
tool's early run on the placed reference DEF passed all five of its checks, the tap rule
among them.

Scan
====

The floorplan stage swaps every flop for its scan twin by an odb script: ``DFFHQNx1`` to
``DFFHQNx3`` become ``SDFHx1`` to ``SDFHx3`` under the same name and with the same data,
clock and output nets. ``SDFH`` has only ``QN``, as the flop it replaces, so each scan stage
inverts. A flop with a true output (``DFFHQx4``) would take ``SDFHx4`` with an inverter at D;
synthesis bars it, and the reference netlist had none. A flop with no twin stops the stage.
The scan enable pins join ``scan_en`` at once.

The placement stage stitches the chains after global placement.

1. Each flop's domain is the clock port that its clock pin traces back to through buffers and
   clock gates. The reference design has two, ``clk`` (24,717 flops) and ``pclk`` (404).
2. The 16 port pairs are shared by flop count, at least one chain per domain, so ``clk``
   has 15 chains of 1,647 or 1,648 flops and ``pclk`` one of 404. No chain crosses domains.
3. Each domain is cut into slices of equal count from west to east. A chain runs up the
   west half of its slice and back down the east half, in bands of 2.16 um, so it starts and
   ends near the south edge, where the chains take the port pairs in order from west to east.
4. A synchroniser's first stage never ends a chain. The script finds first stages by
   their names (``*sync_stage1*``) and by data that comes straight from ``rst_n``,
   ``presetn`` or a flop of the other domain; the reference design has ten.
5. The tie cells that held ``scan_out`` low are removed, and each output port joins the last
   flop's ``QN`` net.
6. Every chain is traced from ``scan_in`` to ``scan_out`` through any buffers, and the stage
   stops if a chain forks, changes domain, ends on a first stage or differs in length from
   what was stitched.

``scan_en`` reaches all 25,122 enable pins through a tree of ``BUFx4``: 1,047 leaves of up to
24 pins, 88 branches of up to 12 leaves, 8 buffers above those and one root. Each level
groups its pins in the order of a snake over the core, so a group is compact, and places
its buffer at the group's centre. Timing repair then resizes and rebuffers the tree.

Placement
=========

The placement stage runs global placement (timing-driven and routability-driven, target
density 0.50), stitching, ``repair_design``, legalisation, ``repair_timing -setup`` at the
909 ps clock of the flow's constraints, detailed placement, a threshold recovery step,
``improve_placement``, and a global route for the congestion figures.

Synthesis and repair leave about 29 % of the cells at SLVT, over the cap of 25 %. The
recovery step takes the SLVT cells in order of falling slack at their output and swaps
each for its LVT twin, until SLVT is 20 % of the cells. A swap that leaves the cell's
output under 20 ps of slack is undone, so no path through a swapped cell drops under that
margin. In the reference run it handed 16,793 cells to LVT and kept 355. The 5 points left
below the cap are for the clock tree and hold repair, which add cells of every threshold. Timing uses the platform's RC values with the clock
wires set to M5 (``set_wire_rc -clock -layer M5``), because the clock trunk will run on the
upper layers. Eight threads are used.

Target densities from 0.45 to 0.60 were tried on the same floorplan, before the recovery
step was added.

.. list-table:: Density trials (channel 15.12 um, no threshold recovery)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Density
     - WNS
     - TNS
     - Global-route edges over adjusted capacity
   * - 0.45
     - -310.5 ps
     - -418.4 ns
     - 580
   * - 0.50
     - -156.3 ps
     - -12.8 ns
     - 472
   * - 0.55
     - -102.9 ps
     - -50.4 ns
     - 451
   * - 0.60
     - -276.9 ps
     - -230.4 ns
     - 899

.. list-table:: Stage reports of the reference run (slow corner)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Step
     - Utilisation
     - Standard cells
     - SLVT share
     - WNS / TNS
   * - Floorplan
     - 63.0 %
     - 159,210
     - 29.0 %
     - not meaningful
   * - Global placement
     - 64.3 %
     - 171,697
     - 31.3 %
     - -104.8 ps / -326.9 ns
   * - Scan, ``repair_design``
     - 64.7 %
     - 177,878
     - 30.2 %
     - -765.4 ps / -9,899.5 ns
   * - ``repair_timing``, recovery, global-route wires
     - 64.5 %
     - 176,472
     - 19.4 %
     - -101.9 ps / -12.8 ns

The floorplan has no wires, and ``scan_en`` drives every enable pin without buffers until
stitching, so its slack is not a figure of the design. After ``repair_design`` the new scan
enable tree dominates until ``repair_timing`` mends it.

.. list-table:: Worst endpoints of the reference run after placement
   :header-rows: 1
   :widths: 45 40 15

   * - Endpoint
     - Start
     - Slack
   * - ``u_rel.u_word_queue.head[12]``
     - ``g_vp[5].u_blw.rel_table_odd``
     - -101.9 ps
   * - ``g_lane[0].u_lane.u_edge_product.sum[26]``
     - ``g_lane[0].u_lane.index_at[29]``
     - -96.6 ps
   * - ``g_lane[0].u_lane.u_edge_product.carry[28]``
     - lane 0
     - -84.9 ps

The first path gathers table data from viewport 5's column into the release queue, across
about 100 um of the east region, and loses 315 ps in two ``AO221`` gates with slews of
220 to 244 ps. The other two lie inside lane 0's edge product. Standard-cell area after
placement is 24,891 um2.

The router's global route found 379 gcell edges over the adjusted capacity (0.25 taken off
every layer), 380 tracks in all, and every one with free tracks left. The congestion
map of the figure below comes from a separate global route of the placed DEF in OpenROAD's
viewer, limited to five rounds. That route left 131 tracks of overflow (55 on M4, 74 on
M6, one each on M2 and M7), in the channels and in the strip above the columns. M2 carries
38.7 % of its capacity and M3 44.8 %.

Figures
=======

Each stage writes its figures into ``pictures/`` beside its database
(``build/afbin/pictures/`` in the make flow). The reference run wrote those below into
``build/fp/final/pictures/``; the build folder is not part of the repository, so a run of
the stages makes them anew.

.. figure:: ../build/fp/final/pictures/floorplan.png

   Floorplan of the reference run: macros, rows cut around them, and pins.

.. figure:: ../build/fp/final/pictures/floorplan_grid.png

   Power grid of the reference run.

.. figure:: ../build/fp/final/pictures/place.png

   Placement of the reference run.

.. figure:: ../build/fp/final/pictures/place_congestion.png

   Global-route usage of the reference run.

Open points
===========

- The current RTL gives 159,250 cells against the planned 85,000, and the sign-off tool
  fits about 110,000 on this machine. The outline grows with it.
- Release gathers head/tail words from all eight viewports' columns, and that gather misses
  by 102 ps after placement. Lane 0's edge product misses by 97 ps inside the lane.
- Starting every SLVT cell at LVT before placement, in place of the recovery step, gave
  15.2 % SLVT but -337 ps and -467 ns.
- The flow's constraints give ``scan_en`` the core ports' 410 ps input delay, so repair
  spends buffers and SLVT cells on a net that both sign-off modes hold constant.
- The lanes are not held to stripes. The placer puts both lanes' logic in the west region
  between the FIFO and the first column without a fence.
