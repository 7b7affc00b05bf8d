=========
Floorplan
=========

Archerfish-BIN is placed as one flat block in which data flows from west to east. Primitives
enter on the west edge, pass the input FIFO and the replicator, and are set up in the lane
in the west part of the core. The bin-list writers and their 36 list and record macros fill
the east part of the core in full-height columns, and the output buffer sends beats out on
the east edge. The APB block sits in the north-west corner next to its pins.

This document covers the floorplan and placement stages, ``flow/floorplan.tcl`` and
``flow/place.tcl``, and the clock tree that the later stages build. You run the two stages
with ``make floorplan`` and ``make place``. Each reads the database named in ``IN`` and
writes ``OUT`` with a DEF beside it. The floorplan stage sources ``flow/macros.tcl``,
``flow/scan_swap.tcl``, ``flow/pins.tcl`` and ``flow/pdn.tcl``. The placement stage sources
``flow/scan_stitch.tcl``. Their settings are in ``flow/config.tcl``. Each stage writes a
short report and its pictures into ``reports/`` and ``pictures/`` beside its database. Each
picture takes a session of OpenROAD's viewer. Set ``PICTURES=0`` to leave them out.

Figures in this document come from run r10, the layout of record (RTL of commit 41b0096, flow
of commit faafa25), unless a section names another run. Its netlist has 103,773 cells, 17,351
flops and 39 macros. The outline was solved on run r05 (RTL of commit 3d739fd, flow of commit
37da201), whose netlist had 105,969 cells and 17,349 flops, and the sections on the outline and
on placement give that run's figures. The trials on the two-lane netlist have their own
netlist.

Outline
=======

The die is a 2.2:1 rectangle sized for 63 % starting utilisation. The floorplan script
computed it from the netlist at every run until RTL freeze. Since then ``fp_frozen_die``
in flow/config.tcl holds the die of run r05, 384.912 x 174.960 um, and the script prints
what the solve would give a later netlist beside it. For run r10 the solve gives
384.318 x 174.690 um, and the netlist fills 62.7 % of the frozen outline. The solve went
as follows.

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

.. list-table:: Macro groups of run r10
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
       (y 40.512 um and 87.624 um)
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

Columns start at the south core edge, and their macros stack from bottom to top one row
(0.27 um) apart. Neighbouring pairs stand back to back, at least two sites (0.108 um) apart.
Both gaps exceed the 72 nm that the technology LEF's wide-metal rule asks between M4 shapes of
neighbouring macros. Abutted, the stacked macros gave 22 router violations in run r07, and the
back-to-back columns, 20 nm apart, gave 9 in run r08. Each macro's y is rounded up so that its
M4 pins sit on the M4 tracks, which makes the stack gaps 0.288 um in run r10.

Each column's pin edge is then moved down by up to one M5 pitch (48 nm), so that the pin
centres lie half a pitch from the M5 tracks. A pin centre under an M5 track invites a via
into the pin, which the V4 keep-out below forbids. In run r09 the two tables whose pin centres
lay on M5 tracks had 66 of the 72 router violations after routing. With the shift the back
gaps of run r10 are 0.136 um.

The macros of each column keep their pin edges flush on the channel side, so the narrower
tables leave a pocket at the back of the column. These pockets open to the strip of rows
above the columns.

.. list-table:: Columns of run r10 (x in um from the die origin)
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
     - 126.320
     - 158.184
     - 152.064
   * - 2
     - Viewport 2
     - Viewport 3
     - 175.040
     - 206.904
     - 152.064
   * - 3
     - Viewport 4
     - Viewport 5
     - 223.760
     - 255.624
     - 152.064
   * - 4
     - Record bank 0 high, viewport 6 pool 0 and even table
     - Record bank 0 low, viewport 6 pool 1 and odd table
     - 272.480
     - 304.344
     - 160.176
   * - 5
     - Record bank 1 high, viewport 7 pool 0 and even table
     - Record bank 1 low, viewport 7 pool 1 and odd table
     - 321.200
     - 353.064
     - 160.176

Each column is 16.72 um wide, the width of a pool. The east region starts at x = 126.21 um
and takes 67.4 % of the core width. The east-most column ends at x = 369.784 um and leaves a
strip of 12.97 um for the output buffer at the east core edge. The tallest columns
(160.176 um, macros 159.6 um) leave 10.46 um of the 170.64 um core for the strip of rows above
them. The script stops with an error when a column is taller than the core.

A first packing mixed columns of tables only with columns of pools. No such packing
puts each viewport's two pools and two tables on one channel, because every channel then
holds an odd number of pools or more tables than pools. A column per viewport does, at the
cost of ten columns of 16.72 um (167.2 um of macro width).

Channels and keep-outs
----------------------

The channel setting is 15.12 um. After the shift of the pin edges the channel in run r10 is
15.144 um between pin edges. Rows are cut 1.08 um around every macro and rounded outward to
whole sites. This leaves rows of 12.96 um in each channel and keeps cells clear of the pin
edges. The cut turns the 632 rows into 5,009. M1 to M4 are blocked over every macro by the
macros' own LEF obstructions. The script checks that each master's obstructions cover its
whole area on each of these layers and stops otherwise. M5 to M7 route over the macros.

The script also blocks M1 to M4 in the slits between neighbouring macros, 35 of them in run
r10. The stack gaps and back gaps are too narrow for a clean wire beside the macros' wide
obstructions, yet global routing counted their tracks. In the first route of run r10 it sent
nets through the stack gaps of one column and overflowed 3 gcell edges there. A stack gap's
blockage stops 0.2 um short of the pin edge, so that the pin wire nearest the corner keeps its
spacing to it. The back gaps are blocked over their whole length.

Vias into the macro pins are barred by a V4 keep-out along the pin edge of 38 of the 39 macros,
from 35 nm outside to 124 nm inside the edge. The plane table is left out, because its M4 supply
bars stand 72 nm from its pins. On the other masters the bars stand 24 nm behind the pins (60 nm
on the FIFO macros). A V4 in such a pin puts its M4 enclosure, 23 nm each side of the cut,
closer to a bar than the 72 nm that the wide-metal rule asks. In run r07 that gave 2,281 of the
2,569 router violations, all at ``fakeregfile_128x64`` pin edges. The router then reaches each
pin with an M4 wire from the channel, which adds no metal beyond the pin, and lifts the wire to
M5 by a via in the channel.

Pins
====

.. list-table:: Pin sides in run r10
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
     - y 39.42 to 86.75 um, within the middle 55 % of the height (y 39.37 to 135.59 um)
     - M4
   * - ``pclk``, ``presetn``, ``apb_*`` (83 pins)
     - North
     - x 2.17 to 51.61 um, within the west 30 % of the width (x 2.16 to 115.47 um)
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
lower 47.33 um of their span.

Power grid and taps
===================

Power enters through the M7 straps, which are the block's supply pins. The chip's upper mesh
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

``check_power_grid`` finds every shape of VDD and VSS connected in run r10, and the
generator reports no via that it left out. Runs r05 and r07, with abutted macros, left out 201
vias on VDD: 79 between M5 and M6 where an M6 strap straddled the boundary between two
abutting macros of a column, and 122 between M4 and M5 along the east edge of the two input
FIFO macros. Every shape was connected in those runs too.

``TAPCELL_ASAP7_75t_R`` serves as tap and end cap, with taps 25 um apart as the platform
sets. Run r10 placed 1,445 taps and 10,018 end caps (334 um2).

Scan
====

The floorplan stage swaps every flop for its scan twin by an odb script. ``DFFHQNx1`` to
``DFFHQNx3`` become ``SDFHx1`` to ``SDFHx3`` under the same name and with the same data,
clock and output nets. ``SDFH`` has only ``QN``, as the flop it replaces, so each scan stage
inverts. A flop with a true output (``DFFHQx4``) would take ``SDFHx4`` with an inverter at D.
Synthesis bars it. Run r10 swapped 17,351 flops, none of them with an inverter at D. A flop
with no twin stops the stage. The scan enable pins join ``scan_en`` at once.

The placement stage stitches the chains after global placement.

1. Each flop's domain is the clock port that its clock pin traces back to through buffers and
   clock gates. Run r10 has two, ``clk`` (16,946 flops) and ``pclk`` (405).
2. The 16 port pairs are shared by flop count, at least one chain per domain, so ``clk``
   has 15 chains of 1,129 or 1,130 flops and ``pclk`` one of 405. No chain crosses domains.
3. Each domain is cut into slices of equal count from west to east. A chain runs up the
   west half of its slice and back down the east half, in bands of 2.16 um. The 15 ``clk``
   chains take the port pairs from west to east and start and end 2 to 7 um from the south
   edge. The 16 chains take 35,390 um of scan wire by Manhattan distance. The ``pclk`` chain
   takes ``scan_in[0]`` and ``scan_out[0]``, which the constraints time against ``pclk``, and
   the ``clk`` chains take the other pairs. The ``pclk`` chain starts at (20.8, 137.7) um and
   ends at (25.7, 143.6) um, in the north-west corner.
4. A synchroniser's first stage never ends a chain. The script finds first stages by
   their names (``*sync_stage1*``) and by data that comes straight from ``rst_n``,
   ``presetn`` or a flop of the other domain. Run r10 has ten.
5. The tie cells that held ``scan_out`` low are removed, and each output port joins the last
   flop's ``QN`` net.
6. Every chain is traced from ``scan_in`` to ``scan_out`` through any buffers, and the stage
   stops if a chain forks, changes domain, ends on a first stage or differs in length from
   what was stitched. All 16 chains of run r10 traced to their stitched length.

Synthesis ties the test enable of its inferred clock gates low, so in shift their flops
would get no clock. The stage moves each such test enable to ``scan_en``. Run r10 moved
887 inferred clock gates. Their tie cells all kept other loads, so none was removed.

``scan_en`` then reaches 18,239 pins, the enables of the 17,351 flops and of the 887
inferred clock gates among them, through a tree of ``BUFx4``.

.. list-table:: Scan enable tree of run r10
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

This section gives the figures of run r05. The placement stage runs global placement
(timing-driven and routability-driven, target density 0.50), stitching, ``repair_design``,
legalisation, ``repair_timing -setup`` at the 909 ps clock of the flow's constraints, detailed
placement, a threshold recovery step, ``improve_placement``, and a global route for the
congestion figures. In run r05 ``repair_timing`` also inserted 7 hold buffers.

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

Spare cells
===========

From release 1.2 the base layers carry spare cells, so that a logic fix after tape-out needs
new metal masks only (doc/eco.rst gives the metal-only change). ``flow/spares.tcl`` plans and
inserts them; the placement stage calls it after the scan stitch and before ``repair_design``.
The stitch traces every ``SDF*`` clock to a port and moves every tied clock-gate test enable
onto ``scan_en``, so spares inserted before it would stop the stage. Inserted here, repair, the
tree builder and the router see them as placed cells. The figures of this section come from
run r17_spares (flow of commit 9f9fc92, as in the release commit 37acc16), whose layout the
release run r18_release rebuilt byte for byte.

Mix
---

Every cluster holds the same 17 cells in RVT, the design's default threshold voltage, at the
smallest sizes that the flow allows (the ``xp`` sizes are barred):

- 4 ``NAND2x1``, 2 ``NOR2x1``, 2 ``INVx2``, 1 ``AOI22x1``, 1 ``OAI22x1``, 1 ``XOR2x1``,
  1 ``BUFx4``;
- 1 ``ICGx1``;
- 2 ``SDFHx1``, the scan twin of the design's most common flop (``SDFHx1`` is 16,518 of the
  17,351 flops of release 1.1), so that a change can also stitch a spare flop into a chain;
- 1 ``TIEHIx1`` and 1 ``TIELOx1``.

The inputs of the ``NAND2``, ``AOI22``, ``INV`` cells take the cluster's ``TIEHI`` net, all
other inputs the ``TIELO`` net: a flop's ``D``, ``SE``, ``SI`` and ``CLK``, and the clock gate's
``CLK``, ``ENA`` and ``SE`` are low. Outputs are open. A cluster is two rows of about 4.3 um
(8.478 um of row in all, 2.289 um2). Instance names read ``spare_<cluster>_<kind><n>``, for
example ``spare_c017_nand23``; the tie nets are ``spare_<cluster>_lo`` and ``_hi``.

The gates, the tie cells and the tie nets are ``dont_touch``, so repair neither resizes,
buffers nor removes them. The flops stay free, since the tree builder stops on a
``dont_touch`` flop; their clock pin is on a tie net, so no tree or chain reaches them.

Grid
----

The plan reads the macros from the database and works in three steps.

1. Channels: the gaps between two macros whose pin edges face each other, 15.12 um wide. Each
   of the five channels gets a cluster on its centre line every 26 um or less of its height
   (the specification's 27 um less 1 um for legalisation): 6 in the three viewport channels
   and 7 in the two channels of the record store, 32 in all. The writers of the eight
   viewports sit in these channels.
2. Grid: a 19 um grid over the core. In each tile with a tenth or more of its area outside
   the macros' halos and the channels, the cluster goes to the place nearest the tile's centre
   where it fits: 95 clusters.
3. Reach: the plan samples the standard-cell area every 1 um and adds a cluster next to the
   farthest sample until every sample lies within 13 um of a cluster (15 um less 2 um for
   legalisation): 5 clusters.

No cluster lies inside a macro's halo (1.08 um), nor within the 2.3 um pin-access strip beside
a pin edge's halo. The back edges of the table columns keep the halo only, so a cluster fits
in the 8.5 um pockets between the record store's tables and pools.

Figures
-------

``make spare-report`` judges the spares of the final layout (``flow/checks/spare_read.tcl``
and ``spare_check.py``): the mix of every cluster, every input of an unused spare tied, no
output of one loaded, none in a halo, the largest distance from each standard cell to the
nearest cluster by region, and the clusters of each channel. ``make spare-test`` shows that it
fails on ten bad inputs. Run r17_spares (``runs/r17_spares/spares.rst``):

.. list-table:: Spare cells of run r17_spares
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - Clusters, spare cells
     - 132, 2,244
   * - Spare area
     - 302.2 um2, 1.71 % of the 17,630 um2 of standard cells
   * - Inputs of unused spares tied
     - 4,752 of 4,752
   * - Outputs of unused spares loaded
     - 0 of 1,980
   * - Largest distance to a cluster: west, channels, between the columns, north, east
     - 13.0, 13.0, 11.8, 11.6, 11.4 um
   * - Largest gap between clusters in a channel
     - 25.9 um
   * - Utilisation at the floorplan, final
     - 62.9 %, 65.7 %

The spares cost little timing once the tree stands: placement ends at -169.6 ps at SS
(-147.1 ps in release 1.1), the clock-tree stage at +0.5 ps (+5.1 ps), and the final layout
at +9.4 ps with hold +8.2 ps at FF. With the spares in, the ECO stage's third pass ended at
-83.7 ps in a first run, after its slew repair put a ``BUFx2`` in a channel to drive 43.6 fF
across a table column to the release unit's word queue; a fourth pass, which runs only when
the third leaves a miss, mended it.

.. figure:: ../runs/r17_spares/spares.png

   Final layout of run r17_spares: macros in green, standard cells in grey, the 132 spare
   clusters highlighted.

Clocking
========

The core clock ``clk`` reaches every flop, clock gate and SRAM clock pin of the core from one
pin on the south edge. Its tree has an ungated trunk to the middle of the die, a distribution
that holds the clock gates, and leaves that serve the flops. The SRAM clock pins hang on the
ungated tree at a leaf's level, each through a driver at its macro's pin edge. The APB
clock ``pclk`` has a small tree of its own, outside the core clock's limits. Three stages build
and mend the tree: the clock-tree stage builds it on placement estimates, the route stage
routes it like any other net, and the ECO's balance step corrects it on extracted wires. The
figures in this section come from run r10, timed at SS on its extracted parasitics without
derates, unless a line says otherwise.

Structure
---------

The pin sits at x = 12.54 um, just east of the plane table (section Pins). The root, a
``BUFx24_ASAP7_75t_SL``, stands next to the pin. The root drives a ``BUFx12f_ASAP7_75t_SL``
at (51.6, 68.0) um, and that drives two buffers at about (119, 107) um, at the east end of the
lane. From there the tree splits into a west part over the lane and the FIFO and an east part
whose first buffers stand among the macro columns at x = 218 and 242 um.

The clock-tree stage builds the register tree under a skew bound of 40 ps from SLVT buffers
(``BUFx4`` to ``BUFx16f``), with clusters of at most 30 sinks within 60 um and repeaters at
most 150 um apart. Repair may resize the buffers and gates later. In the table below, the level
of a cell or a sink is the number of cells between it and the pin.

.. list-table:: Levels of the ``clk`` tree, run r10 (arrivals min / mean / max)
   :header-rows: 1
   :widths: 8 12 10 24 23 23

   * - Level
     - Buffers
     - Clock gates
     - Sinks
     - Arrival at the cells
     - Arrival at the sinks
   * - 0
     - 1, the root
     -
     -
     - 9.7 ps
     -
   * - 1
     - 1
     -
     -
     - 45.2 ps
     -
   * - 2
     - 2
     -
     -
     - 77.1 and 77.2 ps
     -
   * - 3
     - 4
     -
     -
     - 105.4 / 112.6 / 120.1 ps
     -
   * - 4
     - 6
     -
     -
     - 123.3 / 142.2 / 154.5 ps
     -
   * - 5
     - 10
     - 1
     -
     - 137.9 / 163.7 / 185.4 ps
     -
   * - 6
     - 24
     - 7
     -
     - 151.3 / 195.0 / 209.5 ps
     -
   * - 7
     - 32
     - 6
     -
     - 167.2 / 214.1 / 234.2 ps
     -
   * - 8
     - 112
     - 39
     -
     - 195.2 / 243.5 / 260.2 ps
     -
   * - 9
     - 445
     - 462
     -
     - 214.2 / 283.8 / 303.3 ps
     -
   * - 10
     - 258
     - 77
     - 7,199 flops, 48 SRAM clock pins
     - 234.7 / 280.9 / 311.4 ps
     - Flops 291.9 / 318.5 / 336.8 ps, SRAM pins 309.2 / 319.3 / 332.8 ps
   * - 11
     - 112
     - 303
     - 5,066 flops, 4 SRAM clock pins
     - 265.8 / 287.7 / 308.2 ps
     - Flops 297.7 / 313.3 / 339.1 ps, SRAM pins 306.1 / 311.2 / 313.1 ps
   * - 12
     - 2
     -
     - 4,670 flops, 3 SRAM clock pins
     - 311.1 and 312.8 ps
     - Flops 295.2 / 317.5 / 338.8 ps, SRAM pins 328.8 / 330.3 / 333.2 ps
   * - 13
     -
     -
     - 11 flops
     -
     - 334.3 / 335.3 / 336.3 ps

Of the 16,946 flops on ``clk``, 15,148 sit behind the 895 clock gates. The gates are the kit's
``ICGx1`` to ``ICGx5`` cells in all three thresholds, as repair left them. The block's 902
gates, those on ``pclk`` included, take 27.7 ps on average (15.4 to 49.2 ps). A gate's enable
is the functional enable ORed with the synchronised reset, and its SE input is ``scan_en``.

The route stage gives the clock nets that reach no register the layers M5 to M7, and the nets
that reach registers M2 to M7. None of them has a non-default rule. From run r06 on, the trunk
nets had twice the default spacing on M5 to M7, on every level in run r06 and on the first
three from run r07, and the router took detours to keep it. The skew after routing was 69.5,
61.7 and 93.6 ps at SS in runs r08, r09 and the first route of run r10, against 45.2, 44.6
and 40.0 ps at the clock-tree stage. Without the rule the tree of run r10 routed to 59.4 ps,
so the rule is off (``trunk_levels`` is 0 in ``flow/route.tcl``).

SRAM clock pins
---------------

The 39 macros have 56 clock pins. 55 are on ``clk``: the plane table's read clock, both clocks
of the 16 head/tail tables, and the clocks of the 16 pools, the 4 record macros and the 2 FIFO
macros. The plane table's write clock is on ``pclk``.

From release 1.1 each of the 56 pins takes its clock through a gate of its own inside its RAM
wrapper, ``afbin_icg_ram`` on ``ICGx8DC_ASAP7_75t_SL``, which opens only for the macro's access
(specification, section Clocks). In release 1.0 no SRAM clock passed a gate, and each pin on
``clk`` had a ``BUFx12f_ASAP7_75t_SL`` of its own at the macro's pin edge. Into a 26 fF load
with 30 ps of input slew, the kit's SLVT Liberty gives these delays and output slews
(``runs/sram_gate_drive.tcl`` at each corner).

.. list-table:: SRAM pin drivers into 26 fF, rise / fall (OpenSTA on the kit's SLVT Liberty)
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Corner
     - Delay, ``BUFx12f`` (release 1.0)
     - Delay, ``ICGx8DC`` (release 1.1)
     - Slew, ``BUFx12f``
     - Slew, ``ICGx8DC``
   * - SS
     - 27.1 / 28.3 ps
     - 28.7 / 28.4 ps
     - 29.5 / 24.3 ps
     - 36.6 / 27.3 ps
   * - TT
     - 20.6 / 22.1 ps
     - 20.9 / 21.9 ps
     - 21.3 / 18.7 ps
     - 24.8 / 20.2 ps
   * - FF
     - 16.6 / 18.1 ps
     - 16.3 / 17.6 ps
     - 17.2 / 15.8 ps
     - 18.7 / 16.1 ps

The gate's delay stays within 2 ps of the buffer's at every corner, and its rising slew is
at most 7.1 ps larger, so each gate takes the place in the tree that the buffer had. The
clock-tree stage (``flow/cts.tcl``) sets the 55 gates on ``clk`` into the tree in these
steps.

1. Before the builder runs, the stage finds every ``ICGx8DC_ASAP7_75t_SL`` and takes the clock
   inputs of the gates off ``clk`` and ``pclk``. The builder would otherwise balance the
   gates' inputs to the register leaves, and every macro pin would arrive one gate delay late.
2. Once the register tree stands, the stage places each gate at its macro's pin edge, where
   the pin buffer stood in release 1.0, so a long wire carries only the gate's input. The
   gate's clock input joins the ungated tree net, above the leaves, whose arrival plus one leaf
   delay comes nearest the mean register arrival. A net whose driver is more than 25 um away
   counts 1 ps for each further micron.
3. After legalisation the stage measures each gate's delay, from its clock input to the macro
   pin, and makes the choice again with that delay. It then fixes the size of all 56 gates
   against repair (``dont_touch``). The ECO's balance step lifts that hold while it moves a
   gate, and never resizes one.

The stage reports how many gates it found, placed and tapped on the ungated tree. In run r10
(release 1.0, a buffer at each pin) the stage saw 37 nets above 109 leaves of the ungated
tree, a leaf delay of 37.5 ps and a mean register arrival of 332.8 ps on placement
estimates. The SRAM pins there took levels 10 to 12, like the flops, and arrived from 306.1 to
333.2 ps.

In run r13_gated (release 1.1, the layout of release run r14_release byte for byte) the stage
found 56 gates and took 55 off ``clk``. It saw 36 nets above 136 leaves of the ungated tree, a
leaf delay of 35.1 ps and a mean register arrival of 338.5 ps on placement estimates, then
placed and tapped 55 gates, whose measured delays were 32.3 to 36.8 ps. The ECO's balance step
moved three gates of viewport 2 to other nets. On the final layout the 55 SRAM pins on ``clk``
arrive from 308.0 to 356.7 ps at SS, 210.8 to 239.5 ps at FF and 243.8 to 279.5 ps at TT, inside
the window of the flops (clock report, skew 56.1, 44.1 and 46.7 ps).

In run r18_release (release 1.2, with the spares and the held write gate) the 55 SRAM pins on
``clk`` arrive from 296.1 to 346.8 ps at SS, 205.1 to 231.9 ps at FF and 236.3 to 271.4 ps at
TT, inside the window of the flops (clock report, skew 51.8, 42.4 and 40.8 ps). The plane
table's ``wclk`` arrives at 154.6 ps at SS, 106.3 ps at FF and 122.5 ps at TT, behind the
``pclk`` flops (99.5 to 107.3 ps at SS without derates in the final stage's report);
``pclk`` has no skew limit, and sign-off's slack and clocks checks pass on it.

In release 1.1 the plane table's write gate was not held. It stayed on ``pclk`` while the
builder ran, and the builder resized it to ``ICGx2_ASAP7_75t_SL`` and put a
``BUFx16f_ASAP7_75t_SL`` between it and the macro's ``wclk`` pin; the stage held the gates' size
only after that. From release 1.2 the stage takes that gate off ``pclk`` before the builder too.
Once the ``pclk`` tree stands, it places the gate at the macro's pin edge and hangs it on the
``pclk`` tree net whose driver stands nearest (``clknet_leaf_4_pclk``, 125.7 um away in run
r17_spares), since ``pclk`` has no skew or insertion limit. All 56 SRAM gates are then the
instantiated ``ICGx8DC_ASAP7_75t_SL`` in the final layout, and the write gate drives ``wclk``
alone.

The macros' Liberty files in the platform (``fakeram7_64x256``, ``fakeregfile_64x64``,
``fakeregfile_128x64``, ``fakeram_256x64`` and ``fakeram_256x128``) carry no clock latency.
None of them has a ``clock_latency``, ``max_clock_tree_path`` or ``min_clock_tree_path``
attribute. Each clock pin is a plain input of 25 fF with a minimum period of 157 ps. The
macro's own delay appears only in its arcs, 218 ps from clock to read data and 50 ps of setup
and of hold on every input, from one typical view (0.7 V, 25 C). The clock report therefore
measures each macro at its clock pin, and the constraints add 10 % to the macros' arcs each
way for the missing corners.

Balance on extracted wires
--------------------------

Extraction moves the branches of the tree apart. In run r08 the sinks of one gated lane
branch of 6,373 registers came 19 ps earlier than the placement estimates said, and small
gated branches up to 20 ps later. The ECO therefore balances the tree in its first two passes
(``flow/clock_balance.tcl``), when the skew on the wires of the pass before exceeds 52 ps at
SS. The aim stays 8 ps below the limit of 60 ps.

1. The step reads the nominal arrival of every ``clk`` sink and finds the window of 52 ps that
   holds the most sinks. It acts only when that window holds at least 95 % of them.
2. A branch whose sinks all come before the window gets a buffer at its input, of the
   fastest kind (``BUFx12f`` down to ``BUFx2``) that brings its earliest sink into the window
   without taking its latest out of it.
3. A branch whose sinks all come after the window gets a faster driver: the SLVT twin first,
   then larger sizes while they help. A late SRAM clock buffer (release 1.0) may instead join
   another net of the ungated tree whose driver stands within 60 um. A late SRAM clock gate
   (release 1.1) keeps its size and can only join another such net.
4. The ECO legalises the new and resized cells and routes their nets again with the other
   nets that it changed.

In run r10 the window from 284.8 to 336.8 ps held 16,962 of 16,985 sinks (flops and macros).
The step delayed one early branch (``clknet_leaf_0_clk``, 279.0 to 325.5 ps, by a
``BUFx12f``) and sped up two late ones. The skew went from 59.4 ps to 46.5 ps on the wires
before the step and to 47.1 ps after the reroute. The second pass found 47.1 ps and left the
tree alone.

Budgets
-------

The targets allow at most 380 ps of insertion at every flop and SRAM clock pin and at most
60 ps of skew over the same pins, at every corner. SS is the slowest corner, so it binds.
Together the two limits hold every pin in a window at most 60 ps wide that ends at or before
380 ps at SS.

The insertion budget follows the latest path from the pin. Each part's budget below is the
arrival at its end, at SS.

.. list-table:: Insertion at SS along the latest path
   :header-rows: 1
   :widths: 28 12 36 24

   * - End of the part
     - Budget
     - Derived from
     - Run r10
   * - Root's output
     - 35 ps
     - One root buffer driving the first trunk net
     - 34.7 ps
   * - First buffers over the macro columns
     - 150 ps
     - 348 um of trunk at 0.32 ps per um with two repeaters, as run r07 measured it: 115 ps
     - 119.4 and 120.1 ps
   * - Inputs of the leaf buffers and gates
     - 310 ps
     - What 380 ps leaves after the other parts and the margin
     - up to 312.8 ps
   * - Latest flop or SRAM clock pin
     - 345 ps
     - Leaf buffer and wire, 37.5 ps at the clock-tree stage
     - 339.1 ps
   * - Limit
     - 380 ps
     - 35 ps of margin for routing and for sinks one or two levels deeper
     -

.. list-table:: Skew at SS
   :header-rows: 1
   :widths: 30 14 32 24

   * - Part
     - Budget
     - Derived from
     - Run r10
   * - Register tree
     - 40 ps
     - The builder's bound
     - 40.0 ps at the clock-tree stage
   * - SRAM clock pins and routing
     - 20 ps
     - The rest of the 60 ps, held by the balance step's aim of 52 ps
     - 59.4 ps after routing, 47.1 ps after the balance
   * - All pins on ``clk``
     - 60 ps
     - Target
     - 47.1 ps

Skew costs setup on a path from a late pin to an early one, and hold on a path from an early
pin to a late one. At 60 ps a setup path keeps at least 909 - 25 - 60 = 824 ps, and hold
repair at FF must cover the skew at FF (41.4 ps in run r10) plus the 8 ps of hold uncertainty.
The port budgets count from the mean register arrival, so the port registers must also sit
near the mean. Sign-off's clocks check holds the ``clk`` port registers within 5 % of the
period (45.45 ps) of the mean. In run r10 the 693 flops next to the ``clk`` data ports lie
from 15.9 ps before to 19.6 ps after the mean flop arrival of 316.7 ps at SS.

Run r10 meets both limits at every corner (``make clock-report``). The pins see 291.9 to
339.1 ps at SS (skew 47.1 ps), 227.1 to 268.8 ps at TT (41.7 ps) and 192.0 to 233.3 ps at FF
(41.4 ps). The latest pins are in the release unit and the lane, the earliest in the lane.

``pclk`` has 406 pins, the 405 flops of the APB block and the plane table's write clock. They
see 162.3 to 166.0 ps at SS. No limit applies to them.

Sizes and margins
=================

Each main size and margin of the layout follows from the figures in the table.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Quantity
     - Value
     - Derivation
   * - Core
     - 380.592 x 170.640 um
     - 15,899 um2 of cells after the scan swap, 24,694 um2 of macros and 317 um2 of taps
       (run r05) over 0.63 give 64,936 um2. The smallest core of whole 0.27 um rows that
       holds it within a 2.2:1 die has 632 rows and 64,944 um2. One row fewer gives
       64,740 um2.
   * - Die
     - 384.912 x 174.960 um
     - The core plus 2.16 um (eight rows) on each side, 2.2 times as wide as tall. Fixed at
       RTL freeze.
   * - Macro columns
     - 16.72 um wide, 152.064 and 160.176 um tall
     - The width of a pool. Four macros stand in a viewport's column and three in a column
       with a record macro, 151.2 and 159.6 um of macros with their stack gaps. The tallest
       leaves 10.46 um of the 170.64 um core height for a strip of rows above.
   * - Stack gap
     - 0.27 um (one row), 0.288 um placed
     - Wider than the 72 nm wide-metal spacing on M4. Rounding each macro's pins onto the
       M4 tracks (48 nm) widens it to 0.288 um.
   * - Back gap
     - 0.108 um (two sites), 0.136 um placed
     - Wider than the 72 nm wide-metal spacing on M4. The shift of the pin edges off the M5
       tracks widens it to 0.136 um in run r10.
   * - V4 keep-out
     - 35 nm outside to 124 nm inside each pin edge
     - Outside the keep-out a V4 cut centre lies 47 nm or more from the pin edge, which keeps
       its M4 enclosure 72 nm from the macro's bars. Inside, the keep-out covers the 100 nm
       strip that the ``fakeregfile`` macros leave open on M4 behind their pins.
   * - Channels
     - 15.12 um
     - Seven M5 strap pitches. The 1.08 um halos on both sides leave 12.96 um of rows (240
       sites) for the writers. On the two-lane trials 15.12 um gave the best slack and the
       fewest overflowing edges of 12.96, 15.12 and 19.44 um.
   * - East region
     - x 126.32 to 369.78 um
     - Ten columns of 16.72 um, five channels of 15.144 um and four back gaps of 0.136 um,
       which leaves 12.97 um at the east edge for the output buffer.
   * - Pin spans
     - 55 % and 30 %
     - The 418 ``geo_*`` and 274 ``rast_*`` pins at two M4 tracks (0.096 um) need 40.1 and
       26.3 um, inside the middle 55 % of the height (96.2 um). The 83 APB pins need 8.0 um
       on M5, inside the west 30 % of the width (115.5 um).
   * - Grid pitch
     - M5 2.16 um, M6 4.32 um, M7 10.8 um
     - M5 straps sit every eight rows, so a rail carries current at most 1.08 um to a via
       stack. M6 doubles the M5 pitch and M7 is five M5 pitches. The two nets' straps cover
       11 % of M5, 13 % of M6 and 10 % of M7. The static drop is a figure of the release
       run's sign-off, against 3 %.
   * - Hold margin
     - 8 ps, plus 10 ps and 3 ps in repair
     - The constraints carry 8 ps of hold uncertainty. Every macro input needs 50 ps of hold,
       55 ps with the 10 % derate. Repair after the clock tree aims at 10 ps of hold slack, for
       the difference between placement estimates and extracted wires, and the ECO aims at
       3 ps on extracted wires. Run r10 ends at +5.5 ps in the flow, with hold cells at
       2.40 % of the cell area against 7 %.
   * - Setup margin
     - 5 ps and 10 ps in repair
     - Repair after the clock tree aims at 5 ps of setup slack. The ECO aims at 10 ps,
       because a repair to 0 ps ended at -4.8 ps after the ECO's own detailed route.
   * - Clock window
     - 60 ps wide, ending at or before 380 ps at SS
     - 60 ps of skew below 380 ps of insertion, see `Budgets`_. Run r10 spans 291.9 to
       339.1 ps.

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
repository. The figures below are pictures of runs r10 and r05, scaled to 1,200 pixels wide
with 64 colours, in ``runs/r10_final/`` and ``runs/r05_final/``.

.. figure:: ../runs/r10_final/floorplan.png

   Floorplan of run r10: macros with their stack and back gaps, rows cut around them, and
   pins.

.. figure:: ../runs/r05_final/floorplan_grid.png

   Power grid of run r05, with the macros still abutted.

.. figure:: ../runs/r05_final/place.png

   Placement of run r05.

.. figure:: ../runs/r05_final/place_congestion.png

   Global-route usage of run r05.

.. figure:: ../runs/r10_final/final_clock.png

   Clock wires of run r10 over its cells and macros, final layout.

Open points
===========

These points stand after run r10, the layout of the flow of commit faafa25.

- The netlist has 103,773 cells at synthesis against the planned 85,000. Since RTL freeze
  the outline stays fixed, and run r10 fills 62.7 % of it at the floorplan.
- The layout's DRC, LVS, IR drop and sign-off timing are judged by the whole sign-off of the
  release run, which the README names. Run r10's own flow ends with no router violation,
  WNS +10.3 ps at SS and hold +5.5 ps at FF.

Run r05's placement figures above are resolved in its later stages. Its worst path, lane 0's
second product at -230.9 ps after placement, met timing after the clock tree and routing
(WNS +1.1 ps at SS in run r05 and +10.3 ps in run r10). The clock-tree stage gives every
port that meets logic its own buffer (798 port buffers in run r10). The global-route overflow
of run r05's placement is gone after routing, which ends with no overflowing edge in runs r05
to r10.
