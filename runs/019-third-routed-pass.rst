Third routed pass
=================

This run rebuilt the design from an empty build folder to GDS with
``make final`` (commit ``10a1c7a``, frozen RTL ``0af782e``) on a machine
whose build cache was empty, so the layout of runs/014 and its ECO variant
(runs/018) had to be built again. Three flow changes went in before it:

- ``FLOOR_GROWTH`` 1.55 to 1.49, so that the die fits 52% utilisation: the
  ECO variant of runs/018 held 50.94% with 1.55.
- ``CTS_LEVEL_SPANS`` 300 900 to 300 900 900: the third tree level is
  capped at 900 um too. Uncapped, one level-3 buffer of ``clk`` group 0
  drove seven buffers over 1.7 by 1.0 mm and gave them 1.65 ns more
  insertion on the extracted parasitics (runs/017).
- The flow runs on 12 threads (``NUM_CORES`` in ``flow/Makefile``), in
  place of 8.

Everything else is the flow of runs/014. ``REPAIR_ALL_MODES`` is still 0, so
the stages repair the flow's functional view only, and the test modes'
hold is left to ``make eco``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - Synthesis
     - logic area 1,793,032 um2 without buffers and ties (floorplan log)
     - 2 minutes
   * - Floorplan and placement
     - die 6,125.0 x 1,750.0 um, core 10,426,918 um2; 48.5% utilisation at
       placement; chains of 1,361 to 1,379 flops, groups of 5,481, 5,516,
       5,447 and 5,481 (``scripts/check_floorplan.tcl``, every item PASS)
     - 16 minutes
   * - Clock tree and repair
     - five levels below each core group gate; setup repair -1.756 to
       -0.376 ns (333 endpoints at its start), 560 hold buffers
     - 11 minutes
   * - Global routing
     - zero overflow, 17,554,816 um; 48 buffers and 12 resized cells for
       slew and capacitance; setup repair -1.415 to -0.792 ns, 649
       endpoints left; hold repair ended at +0.050 ns by its own table;
       antenna repair with 514, 22 and more diodes
     - 21 minutes
   * - Detailed routing
     - violations 66,016 (first pass, at 10%), then 632, 8 and 0; no
       antenna violation after it
     - 49 minutes
   * - Fill, reports and GDS
     - ``6_final.odb`` at 15:52, the flow's report ended at 16:02
     - 10 minutes for the report; the GDS merge after it

The build took 1 h 48 min to the report, against 5 h 39 min for runs/014
on 8 threads with other work beside it. Fresh-clone CI runs of ``10a1c7a`` and
``141935e`` ran beside placement and routing and passed (``runs/ci.rst``).

Utilisation and hold share
--------------------------

.. code-block:: text

    utilisation: PASS 51.56% (133864 cells 2627516 um2, 16 macros 2748959 um2, core 10426918 um2), target 52.0% +- 1.0
    hold_share: PASS shift 1.10% (1762 hold buffers, 28773 of 2627516 um2), 0.75% on paths timed for hold in this mode (1201 buffers)
    hold_share: PASS capture 1.10% (1762 hold buffers, 28773 of 2627516 um2), 0.75% on paths timed for hold in this mode (1201 buffers)
    hold_share: PASS in every mode

Utilisation is inside the band for the first time (50.52% on runs/014).
An ECO round adds cells: the one of runs/018 added 44,625 um2, which would
take this layout to about 52.0%.

Clock trees, placement parasitics
---------------------------------

``flow/clock_balance.tcl`` after the tree, slow corner, placement
parasitics (the flow's own estimate, not sign-off's):

.. code-block:: text

    clock_balance: clk      core 0 u_gate            5307 pins, 2.058-2.670 ns, mean 2.428 ns
    clock_balance: clk      core 1 u_gate            5518 pins, 2.256-2.582 ns, mean 2.432 ns
    clock_balance: clk      core 2 u_gate            5451 pins, 2.112-2.553 ns, mean 2.361 ns
    clock_balance: clk      core 3 u_gate            5485 pins, 2.174-2.560 ns, mean 2.421 ns
    clock_balance: hclk     fabric 0 u_gate           184 pins, 1.078-1.252 ns, mean 1.185 ns
    clock_balance: test_clk core 0 u_gate            5307 pins, 2.476-3.088 ns, mean 2.846 ns
    clock_balance: test_clk fabric 0 u_gate           184 pins, 2.608-2.782 ns, mean 2.715 ns

The estimate of runs/014 read about the same (``clk`` groups 2.025 to
2.570 ns), and there the extracted parasitics showed 2.073 ns of skew in
group 0. So whether the cap on the third level closes the skew is known
only from ``make clock-report`` on this layout's extracted parasitics,
which had not run when this was written. The estimate puts group 0 at
0.612 ns of skew, over the 0.6 ns target.

Timing at global routing
------------------------

The flow's functional view leaves ``scan_mode`` and ``scan_en`` free, and
its setup repair after global routing ended at -0.792 ns with 649
endpoints, against one endpoint on runs/014. A scratch STA session on
``5_1_grt.odb`` with placement parasitics and the same constraints found
10 failing endpoints (worst -0.159 ns, ``tx0_ready`` to transmit lane 0's
``buffer_used``), and with ``scan_mode`` and ``scan_en`` held at 0, as
sign-off's functional mode holds them, none: worst setup +3.415 ns on
the reset recovery path. The gap between the placement estimate and the
router's parasitics is the cause of the 649; which paths sign-off reads as
failing is known only from its run on this layout.

Detailed routing started under ``make final`` without a stop after global
routing, so it ran on these figures. It was left to end, since the
repair that follows (``make eco``) reads sign-off's extracted parasitics
in every mode, and a routed layout is what it needs.

Pictures
--------

``final.png`` and ``routed.png`` were this run's, drawn by
``scripts/layout_picture.py`` from ``6_final.odb`` and by
``scripts/gds_picture.py`` from ``6_final.gds`` (the commands of
``make pictures``), until runs/020 drew its ECO variant in their place.

Sign-off
--------

``signoff`` started on this layout at 16:15 in three groups, each with its
own ``--out`` folder: ``--only timing,layout`` on 6 jobs
(``build/signoff/freesia_tm``), ``--only decks`` on 4
(``build/signoff/decks``) and ``--only logic,function,project`` on 3
(``build/signoff/logic``). None had finished when this was written, so
``signoff/pending`` and the README still give the figures of runs/014 and
runs/018, and the layout of record is still the ECO variant of runs/018
until the new layout is signed off and repaired.
The same layout was rebuilt and signed off in runs/020.

What was not run
----------------

- Sign-off on this layout, ``make clock-report``, ``make scan-chains``,
  ``make scan-sim`` and ``make ir-shift``.
- ``make eco`` on this layout, and its second round on the variant.
- The changes of ``1737e8c`` to ``make eco`` (source and variant by name,
  test-mode port budgets on the extracted parasitics, 0.5 ns of setup
  kept by the hold repair): they act only in an ECO, and none ran.
