Repair in every mode
====================

Until this run the flow repaired timing against its own constraints only,
the functional SDC with ``scan_mode`` and ``scan_en`` left free, at the slow
and the fast corner. Sign-off times the functional, shift and capture modes
apart, and on the routed design of runs/008 it found hold misses in shift
(-2.438 ns at the slow corner) and in capture (-0.686 ns) that the flow had
never seen. This run makes the tree and global-route stages repair in all
three modes at once, and adds an ECO stage that does the same on the routed
database. The runs below used the flow of commit ``8fd8af0`` (the tree
stage without that commit's listing of leftover endpoints).

Modes and scenes in one session
-------------------------------

OpenROAD 26Q2 carries OpenSTA's modes: ``define_scene NAME -mode MODE
-liberty FILES`` gives a mode a corner, and ``repair_design`` and
``repair_timing`` work on every scene. Four traps came up on a 900-cell
scan case with the design's clock structure (two root multiplexers, four
group gates, staggered shift clocks), each met by the flow as follows.

- ``set_mode`` renames the default mode the first time it is called. If
  the default mode already has its scenes, it loses them as soon as another
  mode gets a scene, and its slack reads as infinite. ``PLATFORM_TCL``
  (``flow/functional_mode.tcl``) names the mode ``func`` before the flow
  defines its corners.
- The parasitics estimator sizes its tables when the layer resistances are
  set, and an assertion stops ``estimate_parasitics`` (or ``set_layer_rc``)
  on any scene defined later. ``LAYER_PARASITICS_FILE``
  (``flow/layer_rc.tcl``) adds the shift and capture scenes and then
  sources the platform's ``setRC.tcl``.
- SDC commands go to the mode of the current scene, not the one that
  ``set_mode`` or ``read_sdc -mode`` names; ``set_scene`` itself fails
  (``set_scene_cmd`` is missing). The flow chooses the scene with
  ``sta::set_cmd_scene`` before each read.
- ``at_mean_arrival`` reads every clock path of the session, and in a
  session that holds a second mode it meets clocks that the current mode
  lacks and stops (``invalid command name "NULL"``). The test modes'
  constraints are therefore read in two sessions of their own on a copy of
  the database and written out with their reference pins resolved, which
  the repair session then reads.

Only the tree and global-route stages get the test modes (by the database
they load); the others still time one mode. The functional mode keeps the
flow's constraints for ``repair_design``, so that the nets of the test
inputs are held to the limits, and then takes ``scan_mode`` and
``scan_en`` low for the timing repair, as sign-off holds them.

On the scan case, with a hold trap put in each mode's constraints, a
repair against the flow's constraints found 58 hold endpoints and one in
all three modes 76.

Scenes cost time. On the scan case a setup repair took 10.2 s with two
scenes and 41.3 s with six, whether or not the test modes had constraints.
``flow/repair_modes.tcl`` therefore repairs setup before it loads the test
modes, and hold after.

Tree stage
----------

The tree stage ran as the flow's ``do-4_1_cts do-4_cts`` targets on 3 threads, from
the ``3_place.odb`` of a build of the committed flow at ``c5edb7d`` (frozen
RTL), with ``flow/repair_modes.tcl`` in place of the stock repair.
The tree and the fabric padding came out as in that build (core
4.689 ns, fabric 4.558 ns after 3 delay cells). Its repair printed:

.. code-block:: text

    repair_modes: before func    slow setup   0.051 ns (TNS     0.000,     0 ends)  hold  -0.826 ns (TNS  -161.038,   472 ends)
    repair_modes: before func    fast setup   3.053 ns (TNS     0.000,     0 ends)  hold  -0.401 ns (TNS   -82.897,   629 ends)
    repair_modes: before shift   slow setup   4.113 ns (TNS     0.000,     0 ends)  hold  -3.629 ns (TNS  -288.647,   441 ends)
    repair_modes: before shift   fast setup   6.952 ns (TNS     0.000,     0 ends)  hold  -2.198 ns (TNS  -927.382,   694 ends)
    repair_modes: before capture slow setup   7.642 ns (TNS     0.000,     0 ends)  hold  -0.544 ns (TNS   -16.843,   141 ends)
    repair_modes: before capture fast setup   9.106 ns (TNS     0.000,     0 ends)  hold  -0.457 ns (TNS   -23.101,   262 ends)
    [INFO RSZ-0046] Found 1583 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    repair_modes: after  func    slow setup   0.050 ns (TNS     0.000,     0 ends)  hold   0.059 ns (TNS     0.000,     0 ends)
    repair_modes: after  func    fast setup   2.877 ns (TNS     0.000,     0 ends)  hold   0.045 ns (TNS     0.000,     0 ends)
    repair_modes: after  shift   slow setup   1.270 ns (TNS     0.000,     0 ends)  hold  -1.934 ns (TNS    -1.934,     1 ends)
    repair_modes: after  shift   fast setup   6.857 ns (TNS     0.000,     0 ends)  hold  -1.303 ns (TNS  -199.043,   485 ends)
    repair_modes: after  capture slow setup   5.191 ns (TNS     0.000,     0 ends)  hold   0.168 ns (TNS     0.000,     0 ends)
    repair_modes: after  capture fast setup   9.012 ns (TNS     0.000,     0 ends)  hold   0.050 ns (TNS     0.000,     0 ends)
    repair_modes: 3218 hold buffers, 3218 of them new, 1.96% of cell area
    repair_modes: hold buffers on paths within 0.1 ns of the margin: func 115, shift 1817, capture 14

The "before" lines follow the functional setup repair (117 endpoints, 7
buffers and 13 resized cells, +0.051 ns). ``repair_design`` had found 16
slew, 2 fanout and 1 capacitance misses and inserted 17 buffers.

The rebuilt design's tree database (runs/012), repaired by the stock ``repair_timing_helper``
against the flow's constraints (1,074 hold buffers), read as follows in
every mode with ``flow/repair_modes.tcl`` in its report-only form (not
committed, placement parasitics):

.. code-block:: text

    repair_modes: before func    slow setup  -0.063 ns (TNS    -0.352,    16 ends)  hold  -0.249 ns (TNS    -2.750,    31 ends)
    repair_modes: before func    fast setup   2.926 ns (TNS     0.000,     0 ends)  hold  -0.244 ns (TNS   -47.833,   897 ends)
    repair_modes: before shift   slow setup   4.465 ns (TNS     0.000,     0 ends)  hold  -2.838 ns (TNS  -333.708,   583 ends)
    repair_modes: before shift   fast setup   6.812 ns (TNS     0.000,     0 ends)  hold  -2.602 ns (TNS -1378.262,  1223 ends)
    repair_modes: before capture slow setup   7.617 ns (TNS     0.000,     0 ends)  hold  -0.584 ns (TNS   -22.203,   101 ends)
    repair_modes: before capture fast setup   8.955 ns (TNS     0.000,     0 ends)  hold  -0.840 ns (TNS   -93.591,   855 ends)

So the flow's free ``scan_en`` does not stand in for the functional mode:
with ``scan_mode`` and ``scan_en`` held low as sign-off holds them, 897
functional endpoints missed hold at the fast corner after the stock repair.

.. list-table:: Tree database, worst slack in ns (failing endpoints), placement parasitics
   :header-rows: 1

   * - Mode and corner
     - Stock repair, setup
     - Stock repair, hold
     - Every mode, setup
     - Every mode, hold
   * - func slow
     - -0.063 (16)
     - -0.249 (31)
     - 0.050 (0)
     - 0.059 (0)
   * - func fast
     - 2.926 (0)
     - -0.244 (897)
     - 2.877 (0)
     - 0.045 (0)
   * - shift slow
     - 4.465 (0)
     - -2.838 (583)
     - 1.270 (0)
     - -1.934 (1)
   * - shift fast
     - 6.812 (0)
     - -2.602 (1,223)
     - 6.857 (0)
     - -1.303 (485)
   * - capture slow
     - 7.617 (0)
     - -0.584 (101)
     - 5.191 (0)
     - 0.168 (0)
   * - capture fast
     - 8.955 (0)
     - -0.840 (855)
     - 9.012 (0)
     - 0.050 (0)
   * - hold buffers
     - 1,074 (0.66% of cell area)
     -
     - 3,218 (1.96%)
     -

The functional and capture modes close. Shift does not: its hold repair
stopped (RSZ-0064) once the hold buffers had taken shift setup at the slow
corner from 4.113 to 1.270 ns, with 485 endpoints still missing hold at the
fast corner. Those paths need more delay at the fast corner than shift
setup can give at the slow one, which points at the shift clocks' skew
rather than at buffering.

The stage took 99 minutes on 3 threads against 12 for the stock stage on
8, and ``flow/post_cts.tcl`` 95 of them: the functional setup repair took
57 minutes for about 140 moves, the two budget sessions 3 minutes, and the
hold repair about 15. Six scenes cost time even while the test modes have
no constraints (``estimate_parasitics`` 47 s against 21 s, the tree
builder 147 s against 79 s).

Global-route stage
------------------

``flow/pre_global_route.tcl`` replaces the stage's two repair helpers: the
design helper does nothing, and the timing helper sources
``flow/repair_modes.tcl``, which repairs design, setup and hold with the
global-route parasitics, after which the stage legalises and reroutes as
before. This stage was not run on the design: at the tree stage's pace it
would not have ended before this record was due.

ECO stage
---------

``make eco`` (``flow/eco.tcl``) reads ``base/6_final.odb`` with a scene for
each mode and corner, sign-off's ``slow_1p08V_125C.spef`` and
``fast_1p32V_m40C.spef`` into every scene of their corner, and the flow's
constraints. It notes every cell and net, removes the fill, starts
incremental global routing, sources ``flow/repair_modes.tcl``, locks every
cell that the repair left alone while ``detailed_placement`` legalises the
rest, clears the wires of every net whose pins changed or moved, ends the
incremental routing, routes in detail, repeats antenna repair and routing up
to three times, fills, connects the supplies and writes ``6_1_fill.odb``
and its SDC as the flow variant ``eco``. The flow's own steps then write
``6_final.odb`` and the GDS (``do-6_report do-gds``). Sign-off reads it with
``-D variant=eco`` and an ``--out`` folder of its own, since
``signoff/freesia_tm_common.toml`` now names the layout by ``$variant``.

On the scan case, routed and extracted with OpenRCX for the trial, the
stage ran end to end in 1 minute 38 seconds: 8 hold buffers, 820 cells
locked and 8 free, 16 nets touched, detailed routing from 261 violations to
none, no antenna violation. The resizer had already taken the wires off
every touched net, so the clearing step found none to clear there.

The trial of the edits on the tree database (the stage's ``4_cts.odb``
above, placement parasitics) was stopped in its hold repair after an hour,
before the edits: its functional setup repair alone took 50 minutes (91
endpoints, 32 buffers removed, 11 inserted). Its report before the hold
repair did not match the tree stage's report after repair:

.. code-block:: text

    repair_modes: before func    slow setup   0.052 ns (TNS     0.000,     0 ends)  hold  -0.249 ns (TNS    -2.518,    25 ends)
    repair_modes: before func    fast setup   2.932 ns (TNS     0.000,     0 ends)  hold  -0.244 ns (TNS   -42.174,   829 ends)
    repair_modes: before shift   slow setup   1.005 ns (TNS     0.000,     0 ends)  hold  -2.784 ns (TNS   -38.914,    57 ends)
    repair_modes: before shift   fast setup   6.814 ns (TNS     0.000,     0 ends)  hold  -2.075 ns (TNS  -733.931,  1222 ends)
    repair_modes: before capture slow setup   4.470 ns (TNS     0.000,     0 ends)  hold  -0.025 ns (TNS    -0.035,     3 ends)
    repair_modes: before capture fast setup   8.674 ns (TNS     0.000,     0 ends)  hold  -0.231 ns (TNS   -34.548,   699 ends)

The functional worst hold slacks, -0.249 ns slow and -0.244 ns fast, are
those of the stock repair's database too, so a fresh session on a written
tree database sees hold misses that the repairing session had closed. The
stage legalises after the repair and the trial loads the written SDC anew;
which of the two opens them was not found.

What was not checked
--------------------

- The global-route stage and the ECO stage's routing on the design, and
  ``make eco`` itself: the final database and sign-off's parasitics of the
  current build come too late for a detailed route before this record.
- Sign-off on a repaired database: ``--only slack`` needs a routed layout
  to extract, and the tree database has none, so the flow's own report
  stands in, with placement parasitics.
- Shift hold at the fast corner (485 endpoints, -1.303 ns) and the one
  shift endpoint at the slow corner (-1.934 ns) remain on the tree database,
  by the stage's own report; a fresh session reads more (above).
- The ECO stage's edits (locking, legalisation, the touched nets) ran only
  on the scan case.
- The test modes' port budgets come from reference registers chosen with
  placement parasitics at both corners in one session; sign-off chooses its
  own at each corner from the extracted layout.

Until a fresh session reads the repairs as closed, the tree and global-route
stages keep the stock repair: ``REPAIR_ALL_MODES`` in ``flow/config.mk`` is
0, and 1 turns the repair in every mode on. ``make eco`` repairs in every
mode whatever its value.
