Run r16_eco_trial: metal-only ECO trial
=======================================

A neutral patch on the release 1.2 database (run r18_release), through the metal-only ECO
stage (``flow/spare_eco.tcl`` as at commit 04064f4; a later commit changed one comment line of
it), judged by sign-off and by the project's clock report, on 2026-12-26.

On the release database
-----------------------

Folder /work/eco12, a checkout of commit 04064f4 whose build/afbin/ links the final files of
run r18_release (``6_final.odb``, ``.def``, ``.gds``, ``.spef``, ``.v``, ``1_synth.v``).

``make spare-eco PATCH=runs/r16_eco_trial/neutral.patch -o build/afbin/6_final.odb`` at 8
threads: exit 0 in 78 s. Its report is ``spare_eco.rpt``:

- dont_touch lifted from ``spare_c108_inv0``, ``spare_c108_inv1`` and the tie net
  ``spare_c108_hi``, and set again after routing;
- 4 nets routed again (``_033273_``, ``eco_r16_a``, ``eco_r16_b``, ``spare_c108_hi``) on M2 to
  M4, detailed route 5 s, 0 router violations;
- 810,580 instances with their masters, places, orientations and status as at the start;
- setup WNS +9.4 ps at SS and hold WNS +8.2 ps at FF before and after; the moved load
  ``_126628_/C2``: setup slack 267.3 ps before and 237.8 ps after at SS, hold 87.0 ps before
  and 97.9 ps after at FF; ``clk`` skew 54.4 ps at SS (5 % late derate) before and after.

``signoff run signoff/afbin_eco.toml --only frozen,routing,drc,lvs,equiv,slack,clocks,electrical -j 3 --out build/signoff/eco_trial``:
13:22 to 15:25 UTC (123 min), ``signoff.txt``:
``SIGNOFF PARTIAL afbin_eco (not signed off): 8 passed`` (the other checks not run).

- PASS frozen (13 of 13: base_layers, pins, outline, and V4, M5 to M9 with their vias
  unchanged), with cells_added, cells_removed, cells_resized and cells_moved 0 and
  nets_rerouted 4;
- PASS routing (5 of 5), drc (3 of 3), lvs (7 of 7: 0 shorts, 0 of 133,531 nets open), equiv
  (17,407 of 17,407 registers), clocks (16 of 16; clock_skew 45.4 ps), electrical (13 of 13);
- PASS slack (36 of 36): setup +13.7 ps at SS and hold +7.7 ps at FF, the release database's
  figures (run r18_release).

``make spare-eco-clock-report``: ``clock_report.rst``, pass: skew 51.8, 42.4 and 40.8 ps at
SS, FF and TT, insertion 296.1 to 347.9 ps at SS, 264 unused spare flops left out; the same
figures as the release database's clock report (runs/r18_release/clock_report.rst).

Spare report of the variant with the two inverters named as used (``spare_report.txt``,
``python3 flow/checks/spare_check.py ... --used spare_c108_inv0 spare_c108_inv1``): pass,
4,750 of 4,750 inputs of unused spares tied, 0 of 1,978 outputs loaded. Without ``--used`` it
fails on the two inverters, as it must.

Picture: ``eco.png`` (``flow/eco_picture.tcl``, ``make spare-eco-picture``): the two used
inverters (green) and the four rerouted nets (yellow), in a window round them.

``bad_patch.txt``: ``tests/eco/bad_patch.sh`` on the release database and the variant; the
neutral patch accepted, and the patch with a base cell in a spare's place, with a missing net,
and on the variant (its spares used) each refused with exit 1.

A first launch of this sign-off run at 11:59 UTC was killed by the kernel's out-of-memory
killer at about 12:06 UTC, beside the release run's own sign-off and a ``.ci/run``; it gave no
verdict. The run above was started again at 13:22 UTC.

First runs on a candidate layout
--------------------------------

The first runs of the stage used a candidate layout of release 1.2, from before the flow's
fourth ECO pass. They are kept in ``candidate/``; the bad-patch and dont_touch files at the top
of this folder come from the runs on the release database, or say where they do not.

Start database
~~~~~~~~~~~~~~

The final stage of the release 1.2 candidate layout (spares of commit 01d449b, 132 clusters),
finished at 09:25 UTC: ``6_final.odb`` (sha256 8525e730...), ``6_final.def`` (sha256
f028e9e9...) and its SPEF, copied into the run's own build folder. Its own timing at the final
stage: setup WNS -83.7 ps at SS (``u_rel.u_word_queue.head[55]``), hold WNS +8.2 ps at FF,
``clk`` skew 54.4 ps at SS with the 5 % late derate. The ECO stage of the flow then had a
fourth pass added (commit 9f9fc92) for that miss; this database predates it.

Patch
~~~~~

``neutral.patch``: net ``_033273_`` re-driven through ``spare_c108_inv0`` and
``spare_c108_inv1``, 0.2 um from its one load ``_126628_/C2`` (setup slack 267.3 ps at SS,
hold 87.0 ps at FF, no clock). ``pick_net.tcl`` chose it: the nearest of 8,334 nets with one
load, no clock or scan pin and over 100 ps of setup slack, beside a cluster whose two
inverters are unused.

Commands and results
~~~~~~~~~~~~~~~~~~~~

``make spare-eco PATCH=runs/r16_eco_trial/neutral.patch THREADS=8 -o build/afbin/6_final.odb``:
exit 0, 63 s wall, 3.0 GB. Its report is ``candidate/spare_eco.rpt``, and the lines of its log
``candidate/spare_eco_log.txt``:

- dont_touch lifted from both inverters and from the tie net ``spare_c108_hi``, and set
  again after routing;
- 4 nets routed again (``_033273_``, ``eco_r16_a``, ``eco_r16_b``, ``spare_c108_hi``) on
  M2 to M4, detailed route 5 s, 0 router violations;
- 810,610 instances, fill included, with their masters, places, orientations and status
  as at the start;
- setup WNS -83.7 ps at SS and hold WNS +8.2 ps at FF before and after; the moved load's
  setup slack 267.3 ps before, 237.8 ps after; its hold slack 87.0 ps before, 97.9 after;
  ``clk`` skew 54.4 ps at SS before and after.

The DEF differs from the start's in the net count (133,514 to 133,516) and in those 4 nets
alone (``diff`` of the two DEFs: 62 lines).
The stage's comments were edited after this run; run again at 11:33 UTC with the script in its
final form, it wrote a byte-identical DEF (the GDS differs in its header's date alone).

A first try, with M1 to M7 free for the touched nets and ``[frozen] layers`` listing those
layers, failed ``frozen``: sign-off holds the listed layers unchanged, and one touched net
took a via to M5 (``candidate/signoff_first_try.txt``; that run was stopped at 10:23 UTC, before its
routing, drc and clocks checks ended). The stage now routes touched nets on M2 to M4, and
the configuration lists V4 to M9.

``signoff run signoff/afbin_eco.toml --only frozen,routing,drc,lvs,equiv,slack,clocks,electrical -j 4 --out build/signoff/eco_trial``
(10:24 UTC on): ``candidate/signoff.txt`` holds the verdict lines.

Verdict: ``SIGNOFF FAIL afbin_eco (not signed off): 6 passed; failed: slack, electrical``
(exit 1, 92 min).

- PASS frozen (13 of 13: base_layers, pins, outline, V4 to M9 unchanged), with
  cells_added, cells_removed, cells_resized and cells_moved 0 and nets_rerouted 4;
- PASS routing (5 of 5), drc (3 of 3, on 141 of 702 windows), lvs (7 of 7), equiv (6 of 6),
  clocks (16 of 16; clock_skew 45.3 ps);
- FAIL slack: setup -74.8 ps at SS in func mode, into ``u_rel.u_word_queue.head[55]``, 2 of
  39,015 endpoints; hold +7.7 ps at FF;
- FAIL electrical: slew at ``_162182_/C2`` (0.4746 ns at SS) and ``_175031_/A2`` (0.4352 ns),
  limit 0.32 ns, in both modes.

Both failures are the start database's: the final stage of the candidate reported the same
-83.7 ps setup miss at that endpoint, and the timer of laypnr on the start database and its
SPEF lists the same two pins over the slew limit (487.7 and 439.6 ps at SS), with the same
figures on the variant. Neither net is one that the patch touched. No sign-off run was made
on the start database itself.

Clock report of the variant (``make spare-eco-clock-report``, the scripts of commit 47acc04):
fails, ``clock_judge: FAIL: build/afbin_eco/checks/clock_SS.txt: clock pins on none, neither
clk nor pclk``. Those scripts take the 264 unused spare flops, whose CLK is tied low, as clock
sinks (design review, row SP-02). The same two scripts with the SP-02 change of the working
tree at 10:25 UTC (``clock_report.tcl`` sha256 6b35a7a6..., ``clock_judge.py`` sha256
539f427b..., not committed) pass on the variant: ``candidate/clock_report.rst`` (written by
``flow/checks/clock_judge.py``): 17,001 ``clk`` pins, insertion 296.0 to 347.8 ps and skew
51.8 ps at SS, 42.0 ps at FF, 40.2 ps at TT, 264 unused spare flops left out. On the start
database they give the same figures at each corner: the late arrival of every clock pin is the
same at SS, FF and TT, and early arrivals differ by at most 0.00003 ps.

``bash tests/eco/bad_patch.sh build/afbin/6_final.odb runs/r16_eco_trial/neutral.patch
build/afbin_eco/6_final.odb``: ``bad_patch.txt``; the neutral patch is accepted, and the
patch with a base cell in a spare's place, with a missing net, and on the variant (its spares
used) is refused, each with exit 1 and the stage's refusal.

``dont_touch.tcl`` and ``dont_touch.txt``: on the start database, a disconnect of
``spare_c108_inv0/A`` with its dont_touch held stops with ODB-0370 and a connect with
ODB-0369 (design review, row SP-06). The stage lifts it first (``candidate/spare_eco_log.txt``: "ECO
dont_touch lifted from 2 of 2 named spares") and its edits go through.

``flop_check.patch`` and ``flop_check.txt``: the clock, scan and unscanned lines in
check-only mode (``ECO_CHECK_ONLY=1``), on the same database. Not routed, not signed off.
