Freesia-TM runs
===============

The RTL was frozen at commit ``0af782e`` from the fourth placement to
runs/027. Commit ``e4eead4`` changed it for three scheduler faults, each
with a failing bench run, and runs/028 to runs/031 are runs of that RTL.

One row for each run that decided something. Timing is at the slow corner
with ideal clocks before the clock tree. Area is standard-cell area without
the SRAMs (2.75 mm2).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - ``clk`` WNS (ns)
     - ``clk`` TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (mm2)
   * - `First synthesis <001-first-synthesis.rst>`_
     - ``fc9435e``
     - synthesis (Yosys, default script)
     -
     -
     -
     -
     -
     - 2.05 (4 classes), 2.48 (8 classes)
   * - `First placement <002-first-placement.rst>`_
     - working tree of about 16:55, 8 classes
     - detailed placement
     - -1.236
     - -2,008
     - -0.610
     - 1.16 (weighted, global placement)
     - not routed
     - 3.37 at placement
   * - `Second placement <004-second-placement.rst>`_
     - ``8a6b12a``, 4 classes
     - detailed placement
     - -2.149
     - -261.3
     - -0.592
     - not read
     - not routed
     - 2.66 at placement
   * - `Third placement <005-third-placement.rst>`_
     - ``46240ed``, 4 classes, clock gating
     - detailed placement
     - -0.250
     - -0.9
     - not repaired
     - not read
     - not routed
     - 2.40 at placement (47.5% utilisation)
   * - `Fourth placement <006-fourth-placement.rst>`_
     - ``0af782e``, scan chains stitched
     - detailed placement
     - -0.253
     - -0.8
     - not repaired
     - not read
     - not routed
     - 2.34 at placement (47.9% utilisation)
   * - `First full pass <007-first-full-pass.rst>`_
     - ``0af782e``, clock tree, global routing
     - clock tree and repair; global routing (zero overflow at the fourth attempt)
     - -0.073 after the tree's repair (placement parasitics)
     - -0.1 (endpoints)
     - met after 1,385 hold buffers
     - 29 after 30 iterations (third attempt), 0 after 19 (fourth)
     - not routed
     - 2.68 after the tree (51.1% utilisation)

   * - `First routed pass <008-first-routed-pass.rst>`_
     - ``0af782e``, flow ``2a05294``, clock nets on Metal4 and Metal5
     - GDS; ``signoff`` in groups of checks
     - see the record (signoff, extracted, every mode and corner)
     - see the record
     - see the record
     - 0 after 23 iterations
     - see the record
     - 2.69 routed (51.22% utilisation)

   * - `Clock trees by script <010-clock-trees.rst>`_
     - ``0af782e``, flow ``db57d57``
     - clock tree and its repair (placement parasitics)
     - -0.075 after the tree's repair (one clock-gate enable)
     - -0.1 (endpoints)
     - met after 450 hold buffers
     - not routed
     - not routed
     - 2.61 after the tree (50.5% utilisation)
   * - `Repair in every mode <011-repair-in-every-mode.rst>`_
     - ``0af782e``, flow ``8fd8af0``
     - clock tree and its repair in three modes (placement parasitics)
     - +0.050 (functional, in the repairing session)
     - 0
     - shift -1.934 slow, -1.303 fast; func and capture met in the repairing session
     - not routed
     - not routed
     - see the record (3,218 hold buffers, 1.96%)

   * - `Rebuild on a new machine <012-rebuild.rst>`_
     - ``0af782e``, flow ``c5edb7d`` (that of runs/008)
     - detailed routing, last antenna round; no GDS when recorded
     - +0.056 at global routing (router parasitics)
     - 0 after repair
     - met after 381 hold buffers at global routing
     - 0 after 26 iterations
     - not judged
     - see the record

   * - `Second routed pass <014-second-routed-pass.rst>`_
     - ``0af782e``, flow ``d4c20c6`` (scripted trees, synthesis of runs/009)
     - GDS; ``signoff`` in three groups of checks
     - -0.874 at global routing on the phase-counter path of the flow's constraints, met elsewhere; sign-off in the record
     - -0.9 (one endpoint)
     - +0.011 at global routing; sign-off in the record
     - 0 after 21 iterations
     - see the record
     - 2.61 routed (50.52% utilisation)

   * - `Third routed pass <019-third-routed-pass.rst>`_
     - ``0af782e``, flow ``10a1c7a`` (growth 1.49, level-3 clusters capped, 12 threads)
     - GDS; ``signoff`` not finished when recorded
     - -0.792 at global routing, flow's view with scan inputs free (649 endpoints); +3.415 with them held at 0 on placement parasitics
     - see the record
     - +0.050 at global routing
     - 0
     - 0 after detailed routing
     - 2.63 routed (51.56% utilisation)

   * - `Sign-off of the third routed pass <020-signoff-third-pass.rst>`_
     - ``0af782e``, flow ``10a1c7a`` rebuilt at ``d571781``; ECO variant ``eco``
     - GDS, ECO in every mode; ``signoff`` timing, layout, decks and logic groups on both
     - -2.935 (sign-off, func slow); -1.990 after the ECO
     - -1015 (sign-off, func slow); -610.8 after the ECO
     - -1.294 (shift); -0.401 after the ECO
     - 0
     - 0 (590 rules) after the ECO; LVS clean
     - 2.66 routed after the ECO (51.92% utilisation)
   * - `Clock distribution as a structure <023-clock-structure.rst>`_
     - ``0af782e``, flow ``6d095a7``, ECO stage of ``1f93270``; variant ``eco``
     - GDS, ECO in every mode; ``signoff`` timing, layout, decks and logic groups
     - -3.284 (sign-off, func slow, before the ECO); -0.993 after it
     - -124.4 after the ECO (424 endpoints)
     - -0.657 (shift, before); -0.283 after the ECO (func and capture, slow)
     - 0
     - 0 (590 rules) after the ECO; LVS fails, 16 opens on double-width clock nets
     - 2.61 routed after the ECO (51.44% utilisation)
   * - `Release build from a clean checkout <024-release-build.rst>`_
     - ``0af782e``, flow of ``3b7084c``, ECO stage of ``2d775b8``; variant ``eco``
     - GDS, ECO in every mode, hand-off views; one-piece ``signoff --record`` (OPEN: slack, clocks, electrical) and ``signoff --release`` (FAIL on the same three); release 1.0
     - -1.317 (sign-off, func slow; ECO session -0.643)
     - -193.6 (581 endpoints)
     - -0.014 (shift, fast, 1 endpoint)
     - 0
     - 0 (3 of 3 rules), LVS 11 of 11
     - 2.65 (cell area, sign-off)
   * - `ECO with estimated parasitics on new nets <025-eco-estimates.rst>`_
     - ``0af782e``, runs/024's variant ``base``; ECO with ``ECO_ESTIMATE=1``
     - ECO in every mode, routed, then a second round (``eco2``); ``signoff`` parasitics, timing (and routing, antenna on the first)
     - -1.057 (sign-off, func slow); second round -0.286
     - -139.3 (442 endpoints); second round -4.68 (49)
     - -0.210 (shift, fast, 37 endpoints); second round met (+0.012)
     - 0
     - not run (routing passes)
     - not measured
   * - `Two ECO rounds in make final <026-two-rounds.rst>`_
     - ``0af782e``, flow and base of ``9216dcd``, ECO rounds of ``602bb54``; variant ``eco``
     - GDS from a clean checkout, two ECO rounds, hand-off views; the steps of ``make signoff`` in pieces, ``signoff --record`` (FAIL: clocks on its stale pending row and rebuilt on the old views, both mended; open: slack, electrical)
     - -0.645 (sign-off, func slow; ECO session -0.465)
     - -29.1 (175 endpoints)
     - -0.143 (shift, slow, from ``rx3_error``)
     - 0
     - 0 (3 of 3 rules), LVS 11 of 11
     - 2.65 (cell area, 51.78% utilisation)
   * - `Second ECO round on every failing endpoint <027-every-endpoint.rst>`_
     - ``0af782e``, flow, base and first round of runs/026; second round of ``490b140``; variant ``eco``
     - GDS, second ECO round on every failing endpoint, hand-off views; one ``make signoff --record`` (OPEN: slack, electrical; 28 checks pass)
     - -0.350 (sign-off, func slow; ECO session -0.331)
     - -4.49 (39 endpoints)
     - -0.143 (shift, slow, from ``rx3_error``; cause traced)
     - 0
     - 0 (3 of 3 rules), LVS 11 of 11
     - 2.65 (cell area, 51.78% utilisation)
   * - `Scheduler repair and scan-enable timing <028-scheduler-repair.rst>`_
     - ``e4eead4``, flow and first ECO round of ``77894fe``; variant ``eco1``
     - GDS after the first ECO round; one ``signoff run`` without ``--record`` (FAIL: crossings, rebuilt, record; slack and electrical open; 26 checks pass)
     - -1.247 (sign-off, func slow; ECO session -0.839)
     - -83.2 (264 endpoints)
     - -0.091 (shift, fast, from ``rx3_data``)
     - 0
     - 0 (3 of 3 rules), LVS 11 of 11
     - 2.67 (cell area, 51.96% utilisation)
   * - `Layout of the repaired RTL with a placement slew margin <029-slew-margin.rst>`_
     - ``e4eead4``, flow of ``2610f2c``, first ECO round of ``75754a7``, second of ``41f2af3``; variant ``eco``
     - GDS after the second ECO round, hand-off views; one ``signoff run --record`` (OPEN: slack; 29 checks pass)
     - -0.491 (sign-off, func slow; ECO session -0.503)
     - -1.6 (13 endpoints)
     - -0.141 (shift, fast, from ``mod3_change``); func -0.084 (fast, SRAM data inputs)
     - 0
     - 0 (3 of 3 rules), LVS 11 of 11
     - 2.69 (cell area, 52.12% utilisation)
   * - `Third ECO round of the repaired RTL <030-third-round.rst>`_
     - ``e4eead4``, third ECO round of ``8619629`` on runs/029's layout (now ``eco2``); variant ``eco``
     - GDS after the third ECO round, hand-off views; one ``make signoff SIGNOFF_FLAGS=--record`` (OPEN: slack; 29 checks pass)
     - -0.004 (sign-off, func slow; ECO session -0.042)
     - -0.004 (1 endpoint)
     - +0.050 (every hold scene met)
     - 0
     - 0 (3 of 3 rules), LVS 11 of 11
     - 2.69 (cell area, 52.13% utilisation)
   * - `Fourth and fifth ECO rounds of the repaired RTL <031-fourth-and-fifth-rounds.rst>`_
     - ``e4eead4``, fourth and fifth ECO rounds of ``750a2c9`` and ``edc989f`` on runs/030's layout (now ``eco3``); variants ``eco4`` and ``eco``
     - GDS after the fifth ECO round, hand-off views; one ``make signoff SIGNOFF_FLAGS=--record`` (SIGNOFF PASS: 30 checks pass)
     - +0.058 (sign-off, func slow; ECO session +0.058)
     - 0.000
     - +0.050 (every hold scene met)
     - 0
     - 0 (3 of 3 rules), LVS 11 of 11
     - 2.69 (cell area, 52.13% utilisation)

Other records: `Mutants <003-mutants.rst>`_, `RTL check <009-rtl-check.rst>`_, `Mutant survivors <013-mutant-survivors.rst>`_, `Races run at seed 0 <015-races-seed.rst>`_, `Gate-level shift_power miss <016-gatesim-shift-exit.rst>`_, `Decks, clocks and IR on the second routed pass <017-decks-and-clocks.rst>`_, `Repair in every mode on the routed database <018-eco-in-every-mode.rst>`_, `Grid margin and supply taps <021-grid-margin.rst>`_, `Timing view of the ECO session <022-eco-timing-view.rst>`_, `CI <ci.rst>`_.
``signoff.csv`` is written by ``signoff run --record`` and holds the figures
that the ``record`` check compares.

The pictures ``final.png`` (units by colour, from ``6_final.odb``, by
``scripts/layout_picture.py``) and ``routed.png`` (Metal2 to TopMetal2 from
``6_final.gds``, by ``scripts/gds_picture.py``) are drawn by the commands of
``make pictures`` from the ECO variant of runs/031, the layout of record; ``clock_tree.png`` shows the clock tree nets of the same layout by level (arms and trunks red, taps orange, upper levels blue, first levels green, leaves left out), drawn by ``scripts/clock_picture.py``; ``placement.png`` is the fourth placement's
``3_place.odb`` by ``scripts/layout_picture.py``. ``ir.png`` is drawn by
``scripts/ir_picture.py`` (also in ``make pictures``) from the supply pins'
voltages of ``signoff``'s traffic-workload IR check on the ECO variant of
runs/031 (its ``--record`` run), with the grid of that layout. It shows the worst drop in each
12 um square, the taps of that run as black squares and the worst pin in a
ring (`Grid margin and supply taps <021-grid-margin.rst>`_).
