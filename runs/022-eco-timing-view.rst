Timing view of the ECO session
==============================

The second ECO round (Sign-off of the third routed pass, section "A second
round, started") repaired the variant ``eco`` on its own extracted
parasitics, and its session's shift figures were not sign-off's
on the same database and parasitics: shift hold -1.678 ns on 667 endpoints
at the fast corner and shift setup -1.065 ns at the slow one, where
sign-off read -0.401 ns on 41 endpoints and +0.091 ns. Its hold repair also
took functional setup from -0.782 to -1.060 ns although it keeps 0.5 ns of
setup. This record traces the first to the way the session loads its
corners, fixes it in the flow, and measures what the hold repair costs in
the corrected view.

Every figure below comes from that variant's final database
(``build/flow/results/ihp-sg13g2/freesia_tm/eco/6_final.odb``), sign-off's
parasitics of it (``build/signoff/eco/parasitics``) and sign-off's timing
of it (``build/signoff/eco/timing``), all from the build of that record,
on 4 threads and one session at a time. No database was written and
nothing was routed.

Cause
-----

The ECO session holds three modes at two corners. The functional mode
had a scene for each corner, and so had each test mode, within one
OpenSTA mode. The shift mode's clocks ``shift_clk0`` to ``shift_clk3`` are
generated clocks on the group gates' outputs. Within one mode, a generated
clock took the slow corner's latency from ``test_clk`` to its gate at the
fast corner as well. Two small sessions on the database, each reading
sign-off's own resolved shift constraints, show it. With both corners in one
mode the fast scene's capture clock reaches the group 0 gate at 2.621 ns
over the slow corner's cells:

.. code-block:: text

    one mode, both corners (fast scene)          a mode for each corner (fast scene)
     0.146  0.195 ^ test_clk_repeater64493/X      0.055  0.080 ^ test_clk_repeater64493/X
     0.294  0.489 ^ test_clk_repeater64492/X      0.158  0.238 ^ test_clk_repeater64492/X
     0.601  1.499 ^ u_test_ctrl.u_core_mux...     0.333  0.793 ^ u_test_ctrl.u_core_mux...
     0.289  2.621 ^ ...g_group[0].u_core_gate     0.135  1.345 ^ ...g_group[0].u_core_gate
    -1.678 slack (VIOLATED)                      -0.401 slack (VIOLATED)

The 1.276 ns between the two is the whole difference in fast-corner hold.
At the slow corner the error runs the other way and costs setup. With a mode
for each corner the two sessions read shift hold +0.166 and -0.401 ns,
sign-off's figures to the picosecond, and with one mode -0.539 and
-1.678 ns, the ECO session's. The functional mode has no generated clock, so
it read as sign-off did throughout.

Two smaller differences sat in the test modes. Their port budgets were
resolved in a session that held both corners, so they referred to a
register chosen over both (``g_dir[0].u_tx_lane.buffer_data[483]`` in
capture, where sign-off takes ``rate[31]`` at the slow corner and
``capacity[4]`` at the fast one). And their constraints, with the 20 fF
port loads, were read after the session had timed the design, so the
output nets kept parasitics reduced without that load until they were read
again. Capture's output setup was 46 ps off at ``scan_out[15]`` and 25 ps
at ``hreadyout``. The two were fixed together and not measured apart.

Fix
---

``flow/layer_rc.tcl`` now gives each test scene a mode of its own
(``shift_slow``, ``shift_fast``, ``capture_slow``, ``capture_fast``).
``flow/mode_constraints.tcl`` resolves each test mode at each corner in a
session that loads that corner alone, as sign-off does, one session after
another. ``make eco`` runs them on its source database before it loads that
database itself, so that no two large sessions overlap, and the four took
about 7 minutes. ``flow/repair_modes.tcl`` reads each result into its scene
and only then reads the scene's parasitics. The session also times
recovery, removal and gated clocks, as sign-off does. The written
constraints equal sign-off's ``effective.sdc`` of each mode and corner line
for line, apart from the unit of the port loads.

``scripts/compare_views.tcl`` (``make -f flow/Makefile eco-view``) loads a
database exactly as ``flow/eco.tcl`` does, stops before the repair, and
compares the worst 100 setup and hold endpoints of each scene, in either
view, with sign-off's ``sta.tsv``. It fails on a difference over 20 ps, on
an endpoint that only one view times, and on a sign-off file that is
missing, ends early or holds a line that does not parse. The runs:

.. code-block:: text

    make -f flow/Makefile eco-view NUM_CORES=4 ECO_FROM=eco ECO_SOURCE=.../eco/6_final.odb \
        SIGNOFF_PARASITICS=.../signoff/eco/parasitics
    compare_views: PASS shift   fast hold  sign-off  -0.401 session  -0.401, 100 endpoints, 0 in one view only, largest difference -0.000 ns at ...
    compare_views: PASS

The same script on a scratch copy of the flow of ``0e7c9e0`` gave the
"before" columns. The copy differs from that flow in three lines: it stops
before the repair, keeps the functional mode's test inputs held there, and
runs its two constraint sessions one after the other.

.. list-table:: Worst 100 endpoints of each scene, session against sign-off (ns)
   :header-rows: 1

   * - Scene
     - Sign-off worst
     - Session worst, before
     - Largest difference, before
     - Session worst, after
     - Largest difference, after
   * - func, slow, setup
     - -1.990
     - -1.990
     - 0.000
     - -1.990
     - 0.000
   * - func, slow, hold
     - +0.116
     - +0.116
     - 0.000
     - +0.116
     - 0.000
   * - func, fast, setup
     - +2.739
     - +2.738
     - 0.001
     - +2.738
     - 0.001
   * - func, fast, hold
     - -0.185
     - -0.185
     - 0.000
     - -0.185
     - 0.000
   * - shift, slow, setup
     - +0.091
     - -1.065
     - 1.388
     - +0.091
     - 0.000
   * - shift, slow, hold
     - +0.166
     - -0.539
     - 1.109
     - +0.166
     - 0.000
   * - shift, fast, setup
     - +5.976
     - +5.976
     - 1.295
     - +5.976
     - 0.000
   * - shift, fast, hold
     - -0.401
     - -1.678
     - 1.299
     - -0.401
     - 0.000
   * - capture, slow, setup
     - +0.958
     - +0.959
     - 0.046
     - +0.958
     - 0.000
   * - capture, slow, hold
     - +0.165
     - +0.165
     - 0.000
     - +0.165
     - 0.000
   * - capture, fast, setup
     - +7.371
     - +7.369
     - 0.025
     - +7.371
     - 0.000
   * - capture, fast, hold
     - -0.185
     - -0.185
     - 0.000
     - -0.185
     - 0.000

Every difference after the fix is under 1 ps. The "after" columns come from
the fix alone, and ``make eco-view`` gave the same figures again on the
final scripts of this record, with the mending step below (11 to 17
minutes on 4 threads in the three runs, about 7 of them in the four
constraint sessions). The comparison was seen to
fail once on a bad input: with sign-off's slack at the worst functional
hold endpoint moved by 30 ps in a copy of its file, and with a copy of the
shift file cut short.

.. code-block:: text

    compare_views: FAIL func    fast hold  sign-off  -0.155 session  -0.185, 100 endpoints, 0 in one view only, largest difference -0.030 ns at g_dir[2].u_rx_lane.u_beat_buffer.bank_req[20]$_DFFE_PN0P_/D (hold)
    Error: compare_views.tcl, 71 compare_views: .../shift/fast_1p32V_m40C/sta.tsv has no end row

What the hold repair costs
--------------------------

``make -f flow/Makefile eco-timing`` runs the repair of ``make eco``
(design repair, setup repair on the worst endpoints for 40 iterations, hold
repair keeping 0.5 ns of setup) and stops before legalisation. Around the
hold repair the flow now notes each scene's setup slack at the endpoints
under 1.0 ns, and afterwards reports every endpoint that lost more than
5 ps, by whether its worst path runs through a new hold buffer, beside one
(a net of the path also feeds a new hold buffer for other loads), or
neither. It ran once on the scratch copy of the old flow and once on the
new one, each on the same database and parasitics:

.. code-block:: text

    old view
    [INFO RSZ-0046] Found 688 endpoints with hold violations.
    repair_modes: after  func    slow setup  -1.060 ns (TNS  -220.657,   861 ends)  hold   0.116 ns (TNS     0.000,     0 ends)
    repair_modes: after  shift   fast setup   5.976 ns (TNS     0.000,     0 ends)  hold  -1.542 ns (TNS  -436.645,   616 ends)
    repair_modes: hold repair cost setup in slow         through a new hold buffer   61 (worst 1.099 ns), beside one    0 (0.000 ns), elsewhere    0 (0.000 ns)
    new view
    [INFO RSZ-0046] Found 65 endpoints with hold violations.
    repair_modes: mending round 1 tried 11 delay cells, 6 endpoints refused for setup
    repair_modes: 5 delay cells mend hold at their endpoints
    repair_modes: after  func    slow setup  -0.782 ns (TNS  -207.772,   825 ends)  hold   0.116 ns (TNS     0.000,     0 ends)
    repair_modes: after  shift   fast setup   5.976 ns (TNS     0.000,     0 ends)  hold  -0.073 ns (TNS    -0.155,     3 ends)
    repair_modes: 46 new hold buffers in 44 chains, 25 of them ending on registers, clock gates or macros alone, 39 starting on a net with other loads
    repair_modes: hold repair cost setup in slow         through a new hold buffer   11 (worst 0.461 ns), beside one    0 (0.000 ns), elsewhere    0 (0.000 ns)

The old session reproduced the second round's figures exactly, functional
setup -0.782 before and -1.060 ns after the hold repair. Every endpoint
that lost setup there lost it through a hold buffer on its own path, 61 of
them and up to 1.099 ns, and none through a buffer beside the path on a
shared net. Those buffers were put in for shift hold misses that only the
mixed view saw, so the 0.28 ns came from the view difference. Why the
repair went past its 0.5 ns margin on those paths was not traced.

In the corrected view the hold repair cost no functional WNS. Eleven
endpoints lost setup through their own new buffers, the worst a clock-gate
enable (``_352315__copy6/GATE``, fed by ``tx1_ready``) by 0.461 ns, and all
kept the margin. Of the 44 chains of new buffers, 39 start on a net with
other loads, so the repair does insert behind a fanout split, but 19 end on
logic rather than on the capture pin.

``repair_timing -hold`` left six shift endpoints at the fast corner
(RSZ-0064), the worst ``mod1_profile[0]`` to
``g_dir[1].u_scheduler.profile_seen[0]`` at -0.265 ns. The flow now mends
what it leaves with a delay cell (``sg13g2_dlygate4sd3_1``) in front of the
endpoint pin alone, placed at the pin, so that no other path is delayed.
A cell stays only where the pin's setup keeps the margin in every scene,
and is taken out again otherwise, up to four cells an endpoint. Here five
cells stayed and nine endpoints were refused, which left three endpoints
at -0.073, -0.050 and -0.032 ns.

.. list-table:: The hold repair in the old and the new view (ns)
   :header-rows: 1

   * - Figure
     - Old view
     - New view
   * - Hold endpoints found by the repair
     - 688
     - 65
   * - New hold buffers (named ``hold``)
     - 190
     - 46, of which 5 at endpoints
   * - Functional setup, slow, before and after
     - -0.782, -1.060
     - -0.782, -0.782
   * - Endpoints that lost setup through a new buffer, worst loss
     - 61, 1.099
     - 11, 0.461
   * - Endpoints that lost setup beside one
     - 0
     - 0
   * - Shift hold, fast, after (endpoints)
     - -1.542 (616)
     - -0.073 (3)
   * - Functional and capture hold, fast, after
     - -0.091, -0.091
     - +0.050, +0.028
   * - Hold buffers, share of cell area
     - 2.51%
     - 2.43%

These are the session's figures, with the new cells timed without wire
parasitics. They are not sign-off's: the database was neither legalised
nor routed.

What was not checked
--------------------

- The typical corner. The repair session loads only the slow and the fast
  one, so sign-off's typical figures (shift hold -0.184 ns on 4 endpoints)
  were not compared.
- ``make eco`` itself, with legalisation, routing and a new sign-off: the
  repair ran in timing-only sessions (``make -f flow/Makefile eco-timing``)
  that stop before legalisation. New cells have no wire parasitics there.
- The tree and global-route stages with ``REPAIR_ALL_MODES = 1``. They use
  the same scripts, and their test scenes now get modes of their own, but
  no such stage was run.
- The functional mode's port budgets still refer to a register chosen over
  both corners, with the scan inputs free. Its arrival differs from the
  register that sign-off picks by 1.5 ps at the slow corner and 1.1 ps at
  the fast one, and the comparison reads the functional mode within 1 ps.
