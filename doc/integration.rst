===========
Integration
===========

Archerfish-BIN (``afbin``) is one flat ASAP7 block of 384.912 x 174.960 um (67,344 um2) with
39 SRAM macros at ``NUM_LANES`` = 1. It abuts the geometry engine on its west edge and the
rasterizer on its east edge. APB enters on the north edge, and the core clock, the resets and
the scan ports on the south edge, where the clock pin sits near the southwest corner at the
end of the GPU's clock spine. Power enters from above through M7 straps.

These notes tell you how to place the block in the chip, clock and reset it, connect its
supplies and rebuild its views. The ports and registers are specified in the interface
document (Interface), and the layout is described in the floorplan document (Floorplan).
Layout figures come from run r10, the layout of the flow of commit faafa25 on the RTL of
commit 41b0096, unless a line names another run. The figures of the whole sign-off, and its
verdict, come from the release run, which the README names in its table of targets.

Die and pins
============

The die is 384.912 x 174.960 um and the core 380.592 x 170.640 um, inset 2.16 um on every
side. Signal pins sit on the die edge, on M4 on the west and east edges and on M5 on the north
and south edges, at least two tracks apart.

.. list-table:: Pins of run r10 (x and y in um from the die's lower left corner)
   :header-rows: 1
   :widths: 9 43 8 40

   * - Edge
     - Ports
     - Layer
     - Span
   * - West
     - ``geo_valid``, ``geo_ready``, ``geo_data[415:0]`` (418 pins)
     - M4
     - y 39.42 to 135.52, ``geo_valid`` and ``geo_ready`` at y 128.51 and 128.60
   * - East
     - ``rast_valid``, ``rast_ready``, ``rast_data[271:0]`` (274 pins)
     - M4
     - y 39.42 to 86.75, ``rast_ready`` and ``rast_valid`` at y 86.46 and 86.75
   * - North
     - ``pclk``, ``presetn``, ``apb_*`` (83 pins)
     - M5
     - x 2.17 to 51.61, ``pclk`` at x 45.28, ``presetn`` at x 33.28
   * - South
     - ``clk``
     - M5
     - x 12.54
   * - South
     - ``rst_n``, ``scan_en``, ``test_mode``
     - M5
     - x 20.32 to 20.51
   * - South
     - ``scan_in[15:0]``, ``scan_out[15:0]``, in pairs
     - M5
     - x 30.73 to 368.56, ``scan_in[k]`` at about x 30.7 + 22.4 k and ``scan_out[k]`` 2 um
       east of it
   * - Top
     - ``VDD``, ``VSS`` (35 straps each)
     - M7
     - Vertical straps from y 2.15 to 172.81, VDD from x 5.53 to 372.73 and VSS 0.67 um west
       of each, 10.8 um pitch

.. code-block:: text

              x = 0                                                  x = 384.9 um
   y = 175.0  +--[APB, 83 pins, x 2.2 to 51.6]-------------------------------+
              |                                                            |
              |                                                            |
   y = 135.5  |>                                                           |
              |>                                                           |
   geo_*      |>  418 pins, M4                                             |
   (in/out)   |>                                                           |
              |>                                           274 pins, M4   <|  rast_*
              |>                                                          <|  y 39.4
   y = 39.4   |>                                                          <|  to 86.8
              |                                                            |
   y = 0      +-^--^--^----^----^----^----^----^----^---- ... ----^----^---+
                |  |  scan pairs 0 to 15, M5, x 30.7 to 368.6
                |  rst_n, scan_en, test_mode, x 20.3 to 20.5
                clk, M5, x 12.54

Clocks
======

``clk`` enters at x 12.54 um on the south edge and drives one ``BUFx24_ASAP7_75t_SL``, the root
of the core tree, next to the pin (2.35 fF at SS). The tree reaches 16,946 flops, 15,148 of
them behind its 895 clock gates, and 55 SRAM clock pins. ``pclk`` enters on the north edge and
drives its own small tree to 406 pins, the 405 flops of the APB block and the plane table's
write clock. There are no generated clocks, and no clock leaves the block. The floorplan
document describes the tree (Floorplan, section Clocking).

Your neighbours' trees must match the block's insertion delay, because every port budget
counts from the mean clock arrival at the block's registers. The table gives that mean and the
spread around it in run r10.

.. list-table:: Core clock arrival from the ``clk`` pin, run r10, without derates
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Corner
     - Mean at the flops
     - Port flops from the mean
     - Every flop and SRAM clock pin
     - ``pclk`` pins
   * - SS
     - 316.7 ps
     - -15.9 to +19.6 ps
     - 291.9 to 339.1 ps
     - 162.3 to 166.0 ps
   * - TT
     - 247.1 ps
     - -11.8 to +10.3 ps
     - 227.1 to 268.8 ps
     - 127.2 to 132.7 ps
   * - FF
     - 210.4 ps
     - -12.2 to +10.8 ps
     - 192.0 to 233.3 ps
     - 108.2 to 116.2 ps

The spread and the ``pclk`` columns come from the project's clock report of run r10
(``make clock-report``), which passes at every corner. The skew is 47.1 ps at SS, 41.7 ps at
TT and 41.4 ps at FF against 60 ps, and the latest pin sees 339.1 ps at SS against 380 ps. The
mean is taken over the 16,946 ``clk`` flops of that report's data. The port flops are the 693
flops that a timing query on run r10 finds taking data from the ``geo_*`` and ``rast_ready``
inputs or driving the ``geo_ready`` and ``rast_*`` outputs. Sign-off's clocks check holds the
``clk`` port registers within 5 % of the period (45.45 ps) of the mean. That check's figures
come from the release run.

Port budgets
============

The constraints (``flow/afbin.sdc``) give each port a delay outside the block. Each budget
assumes these conditions:

- The neighbour abuts the block, so no chip-level wire lies between its pin and the block's.
- The neighbour's register is clocked when the block's mean register clock arrives. A
  difference of d ps between the two moves d ps from one side of the port path to the other.
- The neighbour drives each input as a ``BUFx2_ASAP7_75t_R`` does, and loads each output with
  2 fF.
- Setup is judged at SS (0.63 V, 100 C) with 25 ps of uncertainty, hold at FF with 8 ps, and
  5 % derates on cells and wires (10 % on the macros, which have a typical view only).

.. list-table:: Budgets and the slack of run r10
   :header-rows: 1
   :widths: 30 16 22 16 16

   * - Ports
     - Outside
     - Inside, less 25 ps
     - Setup slack at SS
     - Hold slack at FF
   * - ``geo_valid``, ``geo_data``
     - 410 ps
     - 474 ps to the input flops
     - 184.5 ps
     - 23.3 ps
   * - ``rast_ready``
     - 410 ps
     - 474 ps to the output entry's load enable
     - 43.8 ps
     - 44.5 ps
   * - ``geo_ready``
     - 365 ps
     - 519 ps from its flop
     - 324.0 ps
     - 21.0 ps
   * - ``rast_valid``, ``rast_data``
     - 365 ps
     - 519 ps from their flops
     - 209.8 ps
     - 28.5 ps
   * - APB inputs
     - 5,000 ps
     - 4,975 ps
     - 4,166.6 ps
     - 5.5 ps
   * - APB outputs
     - 5,000 ps
     - 4,975 ps
     - 4,586.3 ps
     - 55.0 ps
   * - ``scan_en``, ``test_mode``
     - 410 ps on ``clk``
     -
     - Constant in each sign-off mode
     -
   * - ``scan_in[15:1]``, ``scan_out[15:1]``
     - 410 ps in, 365 ps out, on ``clk``
     - Timed in the shift mode
     -
     -
   * - ``scan_in[0]``, ``scan_out[0]``
     - 410 ps in, 365 ps out, on ``pclk``
     - Timed in the shift mode
     -
     -
   * - ``rst_n``, ``presetn``
     - Asynchronous
     - 909 ps to the synchronisers
     - No hold check
     -

The slack columns come from a timing query on the final database of run r10 with its
extracted parasitics and the functional constraints. Over the whole block the flow's final
stage gives a worst setup slack of +10.3 ps at SS and a worst hold slack of +5.5 ps at FF in
run r10. Sign-off's own slack figures come from the release run. ``rast_ready`` has the least
setup room of the core ports, because it fans out to the load enable of the 272 data flops
and the spare entry. In the shift mode both clocks run at 10 ns and the same port delays
apply.

Resets
======

Both resets are asynchronous at the pins and active low. You may assert and release them in
any order and at any time, with these conditions:

- Hold each low for at least 16 ``pclk`` cycles (160 ns), alone or together.
- Keep both clocks running while a reset is low. Every flop resets synchronously, and each
  reset is synchronised into both clocks.
- After power-up, hold both resets low together, then release them.

After both resets, the block accepts no primitive until software has done this:

#. Wait 256 ``clk`` cycles, then read STATUS until its bit 3 (index known) reads 1.
#. Write words 0 to 2 of every viewport in use through the PLANE window.
#. Write CTRL = 0x5 to commit and enable, and read STATUS until bit 2 reads 0.

After ``rst_n`` alone the open batch is lost and a release in progress stops without its
end-of-batch beat, so the rasterizer must drop a partial batch when the core reset cuts it.
Software then repeats the steps above. After ``presetn`` alone the core keeps working, and
software sets enable again. A commit that the core had issued before the reset still
completes, and STATUS bit 2 reads 1 until it has, so PLANE writes stay refused meanwhile
(Interface, section Meeting requests). Software reads STATUS until bit 3 reads 1 and bit 2
reads 0 before it writes the tables, as after any commit. In ``test_mode`` the resets reach
the registers straight from the pins.

Power
=====

The block's supply pins are its M7 straps: 35 for VDD and 35 for VSS, 0.544 um wide, across
the whole core height. Drop the chip's mesh onto them from M8 or above. The block routes
signals on M2 to M7 only.

.. list-table:: Grid (``flow/pdn.tcl``)
   :header-rows: 1
   :widths: 15 15 15 55

   * - Layer
     - Width
     - Pitch
     - Use
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - Rails on the row boundaries
   * - M5
     - 0.12 um
     - 2.16 um
     - Vertical straps over the rows, joined to the rails, and over every macro, joined to
       its M4 supply bars
   * - M6
     - 0.288 um
     - 4.32 um
     - Horizontal straps across the core and the macros
   * - M7
     - 0.544 um
     - 10.8 um
     - Vertical straps, the supply pins

Sign-off's IR check assumes ideal supplies at the 35 pin shapes of each net, 1.5 mW for each
256-word macro and 0.8 mW for each smaller one, and the power that sign-off's power check
finds for the cells on the bench's ``workload`` run at TT. The static drop on each rail and the
total power are figures of the release run. They are estimates, because the macros have a
typical view only. The chip's own drop down to the M7 straps adds to the block's, so the chip's
grid must keep its share within what the 3 % limit leaves.

From release 1.1 each SRAM clock pin runs only in the cycles in which its macro takes an
access. Sign-off's power check gives 96.9 mW on the ``workload`` run at TT (run r14_release;
251.3 mW in release 1.0), 45.2 mW of it the fixed per-macro figure above. The workload uses
two viewports and no chunk pool. For a scene that uses all eight viewports and their pools, the
bench run ``dr02_dr03`` gives 88.1 mW on the same netlist (run r14_release's, ``make power-busy``, an own run with
the flow's parasitics, averaged over the whole run with its configuration and quiet phases).
Both are estimates for the same reason as the drop.

Hand-off views
==============

``make views`` writes the hand-off views of the final layout into ``build/afbin/views/``, and
builds the final stage first if it is not there. ``make views VIEWS_FROM=build/NAME`` takes
the final layout of another finished build folder and writes into its ``views/`` folder, and
``VIEWS_DIR`` names another output folder. ``make views-check`` reads every view back with the
open tools, runs every check even after a failure, and fails if any of them fails. None of the
views is committed.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - File
     - Content
     - Read back by
   * - ``afbin.gds``
     - The final stage's GDS, with the kit's drawn cells merged in. The kit has no drawn
       layout for its SRAM macros, so their cells are empty.
     - ``views-check-gds``, in KLayout
   * - ``afbin.lef``
     - Abstract of the block: outline, pins, and every layer that the block uses blocked
       over the whole die, so that the chip routes over it only above M7
     - ``views-check-lef``, in OpenROAD
   * - ``afbin_SS.lib``, ``afbin_FF.lib``, ``afbin_TT.lib``
     - Timing models, one per corner, each written by its own tool run from the layout, the
       SPEF and ``afbin_model.sdc``
     - ``views-check-liberty``, in OpenSTA
   * - ``afbin.v``
     - Logical netlist, without the fillers, taps, end caps and decaps. It serves
       simulation, equivalence and timing.
     - ``views-check-netlist-logical``, in OpenROAD
   * - ``afbin_physical.v``
     - Physical netlist with every instance and the supply pins, for layout versus schematic
     - ``views-check-netlist-physical``, in OpenROAD
   * - ``afbin.spef``
     - Parasitics of the final stage. The platform has one set of extraction rules, so one
       file serves every corner.
     - ``views-check-spef``, in OpenSTA
   * - ``afbin_func.sdc``, ``afbin_shift.sdc``
     - Constraints of each mode, with no other file sourced. Each port delay is the budget
       of ``flow/afbin.sdc`` plus the clock arrival at the register nearest the mean clock
       arrival, late at SS for ``-max`` and early at FF for ``-min``, so it counts from the
       ideal clock edge at the clock port. OpenROAD writes them from ``afbin.v`` and
       ``afbin.spef``, with sign-off's own procedures behind ``flow/afbin.sdc``. The shift
       file takes every port delay from the functional one: both modes share the tree, and
       sign-off takes the same reference registers in both modes.
     - ``views-check-sdc-func-SS``, ``-FF`` and ``-TT``, ``views-check-sdc-shift-SS``,
       ``-FF`` and ``-TT``, in OpenROAD
   * - ``afbin_model.sdc``
     - ``afbin_func.sdc`` without its ``set_driving_cell`` lines, the constraints of the
       timing models
     -

Metal-only changes
==================

From release 1.2 the base layers carry 132 clusters of spare cells (2,244 cells, 302.2 um2 in
run r18_release; floor plan and clock plan, section Spare cells), so that a logic fix after tape-out can be
made in metal alone. The metal-only ECO stage connects them from a patch file, routes the
touched nets on M2 to M4 and keeps every cell and place; the variant is judged by sign-off
with a ``[frozen]`` start of the release database. The guide to metal-only changes
(``doc/eco.rst``) gives the patch file, the stage, the checks and the trial of run
r16_eco_trial. A metal-only change alters the views of the block: write and check them again
from the variant's database.

Open items
==========

The README (section Closed and open) and the sign-off pending list keep the open items.
Those that matter for integration are these.

- Release 1.3 (run r20_release, a clean checkout of commit c724063): ``make signoff`` ends
  SIGNOFF PASS, ``signoff run --release`` passes, and its clock report passes at every corner.
  Releases 1.2 (r18_release), 1.1 (r14_release) and 1.0 (r11_release) were signed off the
  same way.
- Release 1.3 changes what the ports show in three places (interface, sections Primitive
  input and Meeting requests): ``geo_ready`` can be low for several cycles in a row while
  the FIFO has room, and while the replicator takes one primitive every n cycles the FIFO
  takes n - 2 primitives in n cycles; every flush request gives its own token, also on a
  full FIFO; and the latency probe times only the first match after a PROBE_ID write, so
  after a reset nothing is timed until PROBE_ID is written.
- The first-append goal of 30 cycles is missed: a lone primitive whose first hit comes
  behind k pairs of its own on the lane takes 25 + 3k cycles for a one-bin pair and 27 + 3k
  for a larger one, 48 cycles at k = 7 (specification, section Latency). Size the geometry
  engine's attribute buffer for 48 cycles.
- From release 1.2 all 56 SRAM clock gates are the ``ICGx8DC_ASAP7_75t_SL`` of the RTL in the
  layout. In release 1.1 the plane table's write gate on ``pclk`` was an
  ``ICGx2_ASAP7_75t_SL`` with a ``BUFx16f_ASAP7_75t_SL`` behind it (floor plan and clock
  plan, section Clocking).
- The numeric port delays of the hand-off SDC rest on the register nearest the mean clock
  arrival in ``afbin.spef``. Sign-off extracts its own parasitics and took other registers
  in run r11_release (release 1.0) (``g_lane[0].u_lane.u_r.half_q3[29]`` at FF,
  ``u_ifq.hold_prim[21]`` at SS). On ``afbin.spef`` their arrivals lie 0.6 ps (early, FF)
  and 3.2 ps (late, SS) from those of the view's references
  (``g_lane[0].u_lane.x_at[3][31]``, 191.0 ps; ``g_lane[0].u_lane.z_at[8][0]``, 331.6 ps).
  The view's port slacks equal those of ``flow/afbin.sdc`` on the same netlist and
  parasitics within 0.1 ps (``make views-check``, release database).
- At one lane the block takes one primitive-viewport pair per 3 cycles (333 pairs per 1,000
  cycles in the ``workload`` run). Its 105,560 cells at synthesis (release 1.3, run
  r20_release, 39 of them macros) are 24 % over the planned 85,000, inside the fixed outline.
- The README lists the mutants that survive the bench, each argued there to be invisible at
  the ports.
