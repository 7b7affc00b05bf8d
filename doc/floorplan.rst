=========
Floorplan
=========

Archerfish-BIN is placed as one flat block in which data flows from west to east. Primitives
enter on the west edge, pass the input FIFO and the replicator, and are set up in the lane
in the west part of the core. The bin-list writers and their 36 list and record macros fill
the east part of the core in full-height columns, and the output buffer sends beats out on
the east edge. The APB block sits in the north-west corner next to its pins.

The layout is built by two stage scripts, ``flow/floorplan.tcl`` and ``flow/place.tcl``. Each
reads the database named in ``IN`` and writes ``OUT`` with a DEF beside it. The floorplan
stage sources ``flow/macros.tcl``, ``flow/scan_swap.tcl``, ``flow/pins.tcl`` and
``flow/pdn.tcl``. The placement stage sources ``flow/scan_stitch.tcl``. Their settings are in
``flow/config.tcl``. Each stage writes a short report and its pictures into ``reports/`` and
``pictures/`` beside its database. Each picture takes a session of OpenROAD's viewer. Set
``PICTURES=0`` to leave them out.

All figures in this document come from run r05 (RTL of commit 3d739fd, flow of commit
37da201), except those under the heading for the trials on the two-lane netlist. Run r05
took the one-lane netlist of that RTL through both stages. The netlist has 105,969 cells,
17,349 flops and 39 macros, with a worst slack of -384.0 ps at synthesis (ideal clocks,
wires by fan-out). Its databases, reports and pictures are in ``build/afbin``.

Outline
=======

The die is a 2.2:1 rectangle sized for 63 % starting utilisation. The floorplan script
computed it from the netlist at every run until RTL freeze. Since then ``fp_frozen_die``
in flow/config.tcl holds the die of run r05, 384.912 x 174.960 um, and the script prints
what the solve would give a later netlist beside it (run r07: 384.318 x 174.690 um,
62.7 % in the frozen outline). The solve went as follows.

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
13,000 um2, that estimate sizes the die instead. In run r05 the netlist's own area of
15,899 um2 sized it.

.. list-table:: Outline of run r05
   :header-rows: 1
   :widths: 50 25 25

   * - Quantity
     - Value
     - Unit
   * - Cells in the netlist
     - 105,969
     -
   * - Flops
     - 17,349
     -
   * - Cell area in the netlist
     - 14,634
     - um2
   * - Cell area after the scan swap
     - 15,899
     - um2
   * - Macro area (39 macros)
     - 24,694
     - um2
   * - Tap and end-cap area, estimated (placed)
     - 317 (333)
     - um2
   * - Core area
     - 64,944
     - um2
   * - Utilisation at the floorplan
     - 63.0
     - %
   * - Die
     - 384.912 x 174.960
     - um
   * - Core
     - 380.592 x 170.640
     - um
   * - Rows
     - 632
     -

Macro placement
===============

Every signal pin of the kit's SRAM macros lies on the macro's west edge on M4. Only the
orientations R0, MY, MX and R180 are used, so a pin edge faces west (R0) or east (MY) and
never north or south. The script finds macros by master name and groups them by the
``g_lane[i]`` and ``g_vp[v]`` index in their instance path, so it places any netlist that
keeps those names. It never names a full instance path.

.. list-table:: Macro groups of run r05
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
       (y 40.656 um and 87.480 um)
     - MY below, R180 above
     - Beside the ``geo_*`` pins. Both pin edges face east to the input flops and the
       replicator. Wires from the pins cross the macros on M5 and M6.
   * - Plane table (1)
     - ``fakeregfile_64x64``
     - Lane 0 in the south-west corner at (2.160, 2.160) um
     - MY
     - At the west end of the lane, pins facing the lane's logic.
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

Columns start at the south core edge and their macros abut from bottom to top. Pairs stand
back to back, 0.02 um apart. The macros of each column keep their pin edges flush on the
channel side, so the narrower tables leave a pocket at the back of the column. These pockets
open to the strip of rows above the columns.

.. list-table:: Columns of run r05 (x in um from the die origin)
   :header-rows: 1
   :widths: 8 28 28 12 12 12

   * - Pair
     - West column (MY)
     - East column (R0)
     - West x
     - East x
     - Height
   * - 1
     - Viewport 0
     - Viewport 1
     - 126.792
     - 158.652
     - 151.2
   * - 2
     - Viewport 2
     - Viewport 3
     - 175.392
     - 207.252
     - 151.2
   * - 3
     - Viewport 4
     - Viewport 5
     - 223.992
     - 255.852
     - 151.2
   * - 4
     - Record bank 0 high, viewport 6 pool 0 and even table
     - Record bank 0 low, viewport 6 pool 1 and odd table
     - 272.592
     - 304.452
     - 159.6
   * - 5
     - Record bank 1 high, viewport 7 pool 0 and even table
     - Record bank 1 low, viewport 7 pool 1 and odd table
     - 321.192
     - 353.052
     - 159.6

Each column is 16.72 um wide, the width of a pool. The east region starts at x = 126.79 um
and takes 67.3 % of the core width. The east-most column ends at x = 369.772 um and leaves a
strip of 12.98 um for the output buffer at the east core edge. The tallest column
(159.6 um) leaves 11.04 um of the 170.64 um core for the strip of rows above the columns.
The script stops with an error when a column is taller than the core.

The plan's first packing mixed columns of tables only with columns of pools. No such packing
puts each viewport's two pools and two tables on one channel, because every channel then
holds an odd number of pools or more tables than pools. A column per viewport does, at the
cost of ten columns of 16.72 um (167.2 um of macro width).

Channels and keep-outs
----------------------

The channel setting is 15.12 um. The east column of each pair stands on the site grid, so
the channel in run r05 is 15.14 um between pin edges. Rows are cut 1.08 um around every
macro and rounded outward to whole sites. This leaves rows of 12.96 um in each channel
(x 144.612 to 157.572 um in pair 1) and keeps cells clear of the pin edges. The cut turns
the 632 rows into 4,981. M1 to M4 are blocked over every macro by the macros' own LEF
obstructions. The script checks that each master's obstructions cover its whole area on
each of these layers and stops otherwise. M5 to M7 route over the macros.

Pins
====

.. list-table:: Pin sides in run r05
   :header-rows: 1
   :widths: 28 10 47 15

   * - Ports
     - Edge
     - Span
     - Layer
   * - ``geo_valid``, ``geo_ready``, ``geo_data[415:0]`` (418 pins)
     - West
     - y 39.42 to 135.52 um, within the middle 55 % of the height (y 39.37 to 135.59 um)
     - M4
   * - ``rast_valid``, ``rast_ready``, ``rast_data[271:0]`` (274 pins)
     - East
     - y 39.42 to 80.70 um, within the middle 55 % of the height (y 39.37 to 135.59 um)
     - M4
   * - ``pclk``, ``presetn``, ``apb_*`` (83 pins)
     - North
     - x 2.17 to 50.84 um, within the west 30 % of the width (x 2.16 to 115.47 um)
     - M5
   * - ``clk``
     - South
     - x 12.54 um, just east of the plane table (east edge at x 10.52 um)
     - M5
   * - ``rst_n``, ``scan_en``, ``test_mode``
     - South
     - x 20.32 to 20.51 um, within x 2.16 to 20.52 um, west of the first scan pair
     - M5
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - South
     - Sixteen pairs from x 30.73 to 368.56 um, 22.37 to 22.42 um from pair to pair,
       1.97 to 2.02 um apart within a pair
     - M5

M4 is the kit's lowest horizontal layer above the rails and M5 its lowest vertical one,
which are also the platform's pin layers. Pins keep two tracks apart. Within each span the
pin placer orders the pins by the cells they reach. This puts the 274 ``rast_*`` pins in the
lower 41.28 um of their span.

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

The core grid joins M6 to M7 across the whole core, over the macros too. Its vias use a
cut pitch of 0.34 by 0.08 um, since the stock via arrays stand too close for the rule
deck's V6 spacing. The macro grid adds no vias between M6 and M7 of its own.

``check_power_grid`` found every shape of VDD and VSS connected in run r05. The generator
left out 201 vias, all on VDD.

- 79 vias between M5 and M6 at y = 86.23 um, where an M6 strap straddles the boundary at
  y = 86.16 um between two abutting macros of a column. The strap half meets each macro's
  M5 strap.
- 122 vias between M4 and M5 at x = 35.29 um, along the east edge of the two input FIFO
  macros (y 41.04 to 133.80 um).

``TAPCELL_ASAP7_75t_R`` serves as tap and end cap, with taps 25 um apart as the platform
sets. Run r05 placed 1,460 taps and 9,962 end caps (333 um2).

Scan
====

The floorplan stage swaps every flop for its scan twin by an odb script. ``DFFHQNx1`` to
``DFFHQNx3`` become ``SDFHx1`` to ``SDFHx3`` under the same name and with the same data,
clock and output nets. ``SDFH`` has only ``QN``, as the flop it replaces, so each scan stage
inverts. A flop with a true output (``DFFHQx4``) would take ``SDFHx4`` with an inverter at D.
Synthesis bars it. Run r05 swapped 17,349 flops, none of them with an inverter at D. A flop
with no twin stops the stage. The scan enable pins join ``scan_en`` at once.

The placement stage stitches the chains after global placement.

1. Each flop's domain is the clock port that its clock pin traces back to through buffers and
   clock gates. Run r05 has two, ``clk`` (16,945 flops) and ``pclk`` (404).
2. The 16 port pairs are shared by flop count, at least one chain per domain, so ``clk``
   has 15 chains of 1,129 or 1,130 flops and ``pclk`` one of 404. No chain crosses domains.
3. Each domain is cut into slices of equal count from west to east. A chain runs up the
   west half of its slice and back down the east half, in bands of 2.16 um, and the chains
   take the port pairs in order from west to east. Since commit dbb8dd0 the ``pclk`` chain
   always takes ``scan_in[0]`` and ``scan_out[0]``, which the SDC times against pclk, and
   the ``clk`` chains take the other pairs from west to east. The 15 ``clk`` chains start and end 2 to
   5 um from the south edge. The ``pclk`` chain on ``scan_in[0]`` starts at (22, 137) um and
   ends at (36, 146) um, in the north-west corner. The 16 chains take 35,872 um of scan wire
   by Manhattan distance.
4. A synchroniser's first stage never ends a chain. The script finds first stages by
   their names (``*sync_stage1*``) and by data that comes straight from ``rst_n``,
   ``presetn`` or a flop of the other domain. Run r05 has ten.
5. The tie cells that held ``scan_out`` low are removed, and each output port joins the last
   flop's ``QN`` net.
6. Every chain is traced from ``scan_in`` to ``scan_out`` through any buffers, and the stage
   stops if a chain forks, changes domain, ends on a first stage or differs in length from
   what was stitched. All 16 chains of run r05 traced to their stitched length.

Synthesis ties the test enable of its inferred clock gates low, so in shift their flops
would get no clock. The stage moves each such test enable to ``scan_en``. Run r05 moved
887 inferred clock gates. Their tie cells all kept other loads, so none was removed.

``scan_en`` then reaches 18,239 pins, the enables of the 17,349 flops and of the 887
inferred clock gates among them, through a tree of ``BUFx4``.

.. list-table:: Scan enable tree of run r05
   :header-rows: 1
   :widths: 25 25 50

   * - Level
     - Buffers
     - Pins driven
   * - 0 (leaves)
     - 760
     - 18,239
   * - 1
     - 64
     - 760
   * - 2
     - 6
     - 64
   * - 3 (root)
     - 1
     - 6

A leaf drives up to 24 pins and a branch up to 12 buffers. Each level groups its pins in
the order of a snake over the core, so a group is compact, and places its buffer at the
group's centre. Timing repair then resizes and rebuffers the tree.

Placement
=========

The placement stage runs global placement (timing-driven and routability-driven, target
density 0.50), stitching, ``repair_design``, legalisation, ``repair_timing -setup`` at the
909 ps clock of the flow's constraints, detailed placement, a threshold recovery step,
``improve_placement``, and a global route for the congestion figures. In run r05
``repair_timing`` also inserted 7 hold buffers.

The recovery step takes the SLVT cells in order of falling slack at their output and swaps
each for its LVT twin, until SLVT is 20 % of the cells. A swap that leaves the cell's
output under 20 ps of slack is undone, so no path through a swapped cell drops under that
margin. The 5 points left below the cap of 25 % are for the clock tree and hold repair,
which add cells of every threshold. In run r05 SLVT was 23.9 % of the cells at the
floorplan and 12.2 % after global placement. The recovery step found 14,681 SLVT cells of
114,285, below the target, and handed none to LVT.

Timing uses the platform's RC values with the clock wires set to M5
(``set_wire_rc -clock -layer M5``), because the clock trunk will run on the upper layers.
Clocks are ideal at this stage. Eight threads are used.

.. list-table:: Stage reports of run r05 (slow corner)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Step
     - Utilisation
     - Standard cells
     - SLVT share
     - WNS / TNS
   * - Floorplan
     - 63.0 %
     - 105,930
     - 23.9 %
     - not meaningful
   * - Global placement
     - 64.0 %
     - 114,890
     - 12.2 %
     - -185.2 ps / -4,734.8 ps
   * - Scan, ``repair_design``
     - 64.2 %
     - 117,153
     - 12.0 %
     - -110.9 ps / -5,963.0 ps
   * - ``repair_timing``, recovery, global-route wires
     - 64.1 %
     - 115,644
     - 12.7 %
     - -230.9 ps / -7,267.0 ps

The floorplan has no wires, and ``scan_en`` drives every enable pin without buffers until
stitching, so its slack (-71,850.9 ps on the ``SE`` pins) is not a figure of the design.
Standard-cell area after placement is 16,582 um2, and the cell density outside the macros
is 42.0 %.

``repair_timing`` ended with a worst slack of +16.1 ps and no failing endpoint on placement
estimates. The stage report, on global-route estimates after ``improve_placement``, shows
-230.9 ps.

.. list-table:: Worst endpoints of run r05 after placement
   :header-rows: 1
   :widths: 45 40 15

   * - Endpoint
     - Start
     - Slack
   * - ``g_lane[0].u_lane.u_second_product.minus_high_q[26]``
     - ``g_lane[0].u_lane.u_y.fixed[18]``
     - -230.9 ps
   * - ``g_lane[0].u_lane.u_second_product.minus_high_q[22]``
     - ``g_lane[0].u_lane.u_y.fixed[18]``
     - -219.2 ps
   * - ``g_lane[0].u_lane.u_second_product.minus_high_q[27]``
     - ``g_lane[0].u_lane.u_y.fixed[18]``
     - -218.2 ps

All three paths in lane 0 share their start flop and the next 16 cells. Among these a
``BUFx5`` drives 44 loads. Two ``FAx1`` cells then drive 13.6 fF and 18.3 fF from their ``CON``
outputs, with slews of 293.8 ps and 460.5 ps, and take 344.5 ps between them.

The stage's global route found 1,356 gcell edges over the adjusted capacity (0.25 taken off
every layer), 1,358 tracks in all, and every one with free tracks left. The congestion map
of the figure below comes from a separate global route of the placed DEF in OpenROAD's
viewer, with no adjustment and five extra rounds. That route left 473 tracks of overflow
(242 on M6, 214 on M4, 14 on M2, 2 on M5, one on M7). Its congestion report places 448 of
the 471 tracks it locates over the macros and 23 in the channels and pockets. M2 carries
35.87 % of its capacity and M3 46.47 %.

Trials on the two-lane netlist
==============================

The trials below ran on the two-lane trial netlist of 24 December 2026 (159,250 cells,
40 macros), before the block went to one lane. They are the record behind the chosen
channel of 15.12 um and target density of 0.50. Run r05 did not repeat them.

Channels of 12.96 um and 19.44 um placed worse than 15.12 um.

.. list-table:: Channel width trials on the two-lane netlist (density 0.60, no threshold recovery)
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

Target densities from 0.45 to 0.60 were tried on the 15.12 um floorplan, before the
recovery step was added.

.. list-table:: Density trials on the two-lane netlist (channel 15.12 um, no threshold recovery)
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

Starting every SLVT cell at LVT before placement, in place of the recovery step, gave
15.2 % SLVT but -337 ps and -467 ns on the same netlist.

Figures
=======

Each stage writes its figures into ``pictures/`` beside its database
(``build/afbin/pictures/`` in the make flow). The build folder is not part of the
repository. The figures below are run r05's pictures, scaled to 1,200 pixels wide with
64 colours, in ``runs/r05_final/``.

.. figure:: ../runs/r05_final/floorplan.png

   Floorplan of run r05: macros, rows cut around them, and pins.

.. figure:: ../runs/r05_final/floorplan_grid.png

   Power grid of run r05.

.. figure:: ../runs/r05_final/place.png

   Placement of run r05.

.. figure:: ../runs/r05_final/place_congestion.png

   Global-route usage of run r05.

Open points
===========

- The RTL gives 105,969 cells against the planned 85,000. The outline grows with it.
- Lane 0's second product misses by 230.9 ps after placement, and TNS is -7,267.0 ps.
  Two ``FAx1`` carry outputs take 344.5 ps of the worst path.
- The power grid lacks 201 vias on VDD, 79 between M5 and M6 at macro boundaries and 122
  between M4 and M5 on the input FIFO macros, although every shape is connected.
- The placement stage's global route has 1,356 gcell edges over the adjusted capacity. The
  viewer's route leaves 473 tracks of overflow, 448 of the 471 located tracks over the
  macros.
- 323 output ports have no buffer and no slew limit. The slowest, ``scan_out[7]``, has a
  slew of 311.7 ps.
