==================
Metal-only changes
==================

Release 1.2 carries spare cells in the base layers (``flow/spares.tcl``: clusters named
``spare_cNNN``, each with 4 NAND2, 2 NOR2, 2 INV, 1 AOI22, 1 OAI22, 1 XOR2, 1 BUF, 1 ICG, 2
scan flops and a TIEHI and TIELO for its tied inputs). A logic fix after tape-out connects
some of them in metal alone. The metal-only ECO stage, ``flow/spare_eco.tcl``, does that on
the final database from a patch file, and writes a flow variant of its own,
``build/afbin_eco``.

The patch file
==============

One command a line; ``#`` starts a comment. Names are the database's, with or without the
backslash before a bracket.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - Effect
   * - ``net NET``
     - Creates a signal net.
   * - ``disconnect INST/PIN``
     - Takes the pin off its net.
   * - ``connect INST/PIN NET``
     - Puts the pin on NET. A spare's input comes off its tie net first. On a cell that is
       not a spare, only an input that a ``disconnect`` above freed may be connected (a load
       moved to a new driver).
   * - ``clock INST``
     - Hangs a spare flop's CLK on the ``clk`` leaf net whose register arrival at SS lies
       nearest the tree's mean register arrival, among leaf nets whose driver lies within
       25 um of the spare. A spare ICG goes on a net above the leaves, chosen by its arrival
       plus the gate's measured delay, as the clock-tree stage hangs the SRAM clock gates; its
       SE joins the scan enable of the nearest clock gate of the design.
   * - ``scan INST after FLOP``
     - Stitches a spare flop into FLOP's chain, after FLOP. Its SI takes the net of the next
       flop's SI, the next flop's SI takes its QN, its SE takes FLOP's scan enable. The
       variant's ``reports/scan_chains.txt`` lists it.
   * - ``unscanned INST``
     - Lists a used spare flop as on no chain, in ``reports/spare_eco.rpt``.

The stage applies ``net``, ``disconnect`` and ``connect`` lines in order, then ``clock``
lines, then ``scan`` lines. It refuses a patch (error, exit 1, nothing written) that names a
missing cell, pin or net, a new net that exists, a spare that is already used, a ``connect``
on a cell that is not a spare other than a moved load, a used spare flop without a ``clock``
line or without a ``scan`` or ``unscanned`` line, a new net without one driver and a load, or
an edited cell's input left on no net.

The stage
=========

::

   make spare-eco PATCH=runs/NAME/FILE.patch
   make spare-eco PATCH=... -o build/afbin/6_final.odb   # where the final stage's inputs are absent

It reads ``build/afbin/6_final.odb`` and its SPEF, and:

1. checks the patch against the database;
2. lifts ``dont_touch`` from the spares that the patch names and from the tie nets it edits
   (a connect or disconnect on a ``dont_touch`` cell stops with ODB-0369 or ODB-0370), and
   sets it again after routing;
3. makes the edits inside ``global_route -start_incremental``, gives the touched nets the
   layers M2 to M4 (``set_net_routing``), destroys their wires, ends the incremental global
   route and routes in detail (``flow/detailed_route.tcl``, up to 4 calls). After DRT-1231 on
   a net that was not touched, that net's wire goes too and the router runs again;
4. fails on router violations, and on any instance whose master, place, orientation or status
   differs from the start (no cell is created, removed, resized or moved);
5. writes ``build/afbin_eco/6_final`` ``.odb``, ``.def``, ``.gds`` (merged as in the final
   stage), ``.v``, ``_physical.v`` and ``.spef``, and ``reports/spare_eco.rpt``: edits, nets
   routed again, router time and violations, setup and hold WNS and ``clk`` skew before and
   after, and the slack of each moved load.

The layers that it may change are M1, V1, M2, V2, M3, V3 and M4 (``eco_layers``, printed in its
log). The layer range stays on the touched nets in the database. ``ECO_CHECK_ONLY=1`` stops
after the edits and their checks, before routing.

The checks
==========

::

   signoff run signoff/afbin_eco.toml --only frozen,routing,drc,lvs,equiv,slack,clocks,electrical -j 4 --out build/signoff/NAME
   make spare-eco-clock-report
   make spare-eco-test

``signoff/afbin_eco.toml`` shares every setting of ``signoff/afbin.toml``
(``signoff/afbin.common.toml``) and names the variant's DEF and GDS. Its ``[frozen]`` section
compares the variant with ``build/afbin/6_final.def``: ``base_layers`` (the same cells in the
same places, fill too), ``pins`` and ``outline``, and holds V4 to M9 unchanged. For a
functional patch, ``files.synth`` names the resynthesised netlist. ``spare-eco-clock-report``
runs the project's clock report on the variant's database and SPEF at SS, FF and TT.
``spare-eco-test`` (``tests/eco/bad_patch.sh``) runs the stage in check-only mode: the patch
``runs/r16_eco_trial/neutral.patch`` must be accepted, and the same patch with a base cell in
a spare's place, or with a missing net, refused.

Run r16_eco_trial
=================

The release 1.2 database (run r18_release) with ``runs/r16_eco_trial/neutral.patch``: net
``_033273_`` re-driven through ``spare_c108_inv0`` and ``spare_c108_inv1``, 0.2 um from its
one load ``_126628_/C2``, which had 267.3 ps of setup slack at SS. Details are in
``runs/r16_eco_trial/README.rst``.

- Stage: 78 s at 8 threads; 4 nets routed again in 5 s with 0 router violations; 810,580
  instances unchanged; the load's setup slack 237.8 ps after; setup WNS (+9.4 ps at SS),
  hold WNS (+8.2 ps at FF) and ``clk`` skew as before.
- ``signoff run signoff/afbin_eco.toml --only frozen,routing,drc,lvs,equiv,slack,clocks,electrical``:
  all 8 pass (123 min): frozen (0 cells added, removed, resized or moved, 4
  nets rerouted, V4 to M9 unchanged), routing, drc, lvs, equiv, slack (setup +13.7 ps at SS,
  hold +7.7 ps at FF, as on the release database), clocks and electrical.
- ``make spare-eco-clock-report``: pass, skew 51.8, 42.4 and 40.8 ps at SS, FF and TT, the
  release database's figures.
- ``tests/eco/bad_patch.sh``: the neutral patch accepted; a base cell in a spare's place, a
  missing net and the same spares on the variant each refused.
- ``make spare-eco-picture``: ``runs/r16_eco_trial/eco.png``, the two inverters and the four
  rerouted nets in a window round them.
- Not tried: the ``clock``, ``scan`` and ``unscanned`` lines, which ran in check-only mode
  alone (``runs/r16_eco_trial/flop_check.txt``), and the router's retry after DRT-1231.

A first trial on a candidate layout from before the flow's fourth ECO pass passed frozen,
routing, drc, lvs, equiv and clocks and failed slack and electrical on that candidate's own
setup miss, on nets the patch does not touch (``runs/r16_eco_trial/candidate``).
