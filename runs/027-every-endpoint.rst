Second ECO round on every failing endpoint
==========================================

This run repeats the second ECO round of runs/026 (variant ``eco`` from
``eco1``) with the setup repair on every failing endpoint and a larger
capacitance margin, and traces the shift hold miss on ``rx3_error`` to its
cause. The flow, ``base``, its extraction, the first round ``eco1`` and
its extraction are runs/026's, kept in the build folder of /work/rel; only
the second round ran again, from commit ``490b140``, on 12 threads.

Changes
-------

- ``Makefile``: the second round runs with ``SETUP_REPAIR_TNS=100`` (was
  10) and ``ECO_CAP_MARGIN=25`` (was the default 15). runs/025's second
  round with every endpoint reached -0.224 ns in its session with 13
  endpoints left, runs/026's with the worst tenth -0.465 ns with 152. Two
  repair buffers of runs/026 (``fanout62806``, ``fanout62827``, both
  ``sg13g2_buf_1``) routed to 309.6 and 301.9 fF against 300 fF, above the
  255 fF that a 15% margin allowed their estimate, so the estimate was 17%
  or more below the routed load.

The view of the test modes in the ECO session
---------------------------------------------

``make -f flow/Makefile eco-view`` on runs/026's final database, with the
sign-off run's parasitics and timing of the same database (4 threads, 13
minutes), passes in every scene: the repair session and ``signoff`` time
the routed layout alike.

.. code-block:: text

    compare_views: PASS func    slow setup sign-off  -0.645 session  -0.645, 100 endpoints, 0 in one view only, largest difference -0.001 ns
    compare_views: PASS func    slow hold  sign-off   0.113 session   0.113, 100 endpoints, 0 in one view only, largest difference +0.001 ns
    compare_views: PASS func    fast setup sign-off   2.987 session   2.986, 100 endpoints, 0 in one view only, largest difference -0.001 ns
    compare_views: PASS func    fast hold  sign-off   0.012 session   0.012, 100 endpoints, 0 in one view only, largest difference +0.001 ns
    compare_views: PASS shift   slow setup sign-off   6.555 session   6.555, 100 endpoints, 0 in one view only, largest difference -0.000 ns
    compare_views: PASS shift   slow hold  sign-off  -0.143 session  -0.143, 100 endpoints, 0 in one view only, largest difference +0.000 ns
    compare_views: PASS shift   fast setup sign-off   7.934 session   7.934, 100 endpoints, 0 in one view only, largest difference -0.000 ns
    compare_views: PASS shift   fast hold  sign-off  -0.133 session  -0.133, 100 endpoints, 0 in one view only, largest difference -0.000 ns
    compare_views: PASS capture slow setup sign-off   8.530 session   8.530, 100 endpoints, 0 in one view only, largest difference -0.000 ns
    compare_views: PASS capture slow hold  sign-off   0.056 session   0.056, 100 endpoints, 0 in one view only, largest difference +0.000 ns
    compare_views: PASS capture fast setup sign-off  10.033 session  10.033, 100 endpoints, 0 in one view only, largest difference -0.000 ns
    compare_views: PASS capture fast hold  sign-off   0.002 session   0.002, 100 endpoints, 0 in one view only, largest difference -0.000 ns
    compare_views: typical corner not compared, since the repair session does not load it

So the miss comes from the session's view while it repairs, not from the
constraints or the corners. Three trace sessions, scratch scripts kept
outside the repository, ran the first part of ``flow/eco.tcl`` on
``eco1`` with runs/026's second-round settings and reported the hold path
to ``g_dir[3].u_rx_lane.held[38]`` in shift (3 threads, about 30 minutes
each). The first stopped after the clock ECO; the second and third went
through ``repair_design``, the electrical step, one setup move and the
hold repair, and reported the path before and after ``repair_timing
-hold``. ``signoff`` read the same path on ``eco1`` at -0.093 ns, slow
corner.

.. code-block:: text

    before the hold repair                                 after it
    rx3_error (in)         107.4 fF  0.1286 ns            rx3_error (in)         215.0 fF  0.3615 ns
    input3792/X (buf_1)     12.2 fF  0.1788 ns            input3792/X (buf_1)     12.2 fF  0.2601 ns
    capture clock at held[38]/CLK    4.0170 ns            capture clock at held[38]/CLK    4.0170 ns
    slack                           -0.249 ns             slack                            0.069 ns

The repair left no cell on the path, yet the session read the miss as
mended: after the repair the net of the input port carried the placement
estimate, 215 fF against the 107 fF of the extraction, which slowed the
input's transition by 0.31 ns in all. With ``ECO_ESTIMATE=1`` each net that
a repair edits gets the estimate, and this one kept it although its pins
ended as they were. The routed layout then read -0.143 ns in ``signoff``.
The same session also reads the clock of this register 0.10 ns later than
the routed layout does: the test scenes read the extraction after the
clock ECO has edited the tap's delay chain, so the chain's old net keeps
its routed wire (17.3 fF on ``clock_eco_tap22_delay62173/X``, 3.6 fF once
routed again) beside the new buffer's estimate. That errs towards more
hold repair, not less. A first trace session, which estimated the 24 nets
that the clock ECO had edited again (``est::estimate_parasitic_net``),
read the same -0.249 ns before the repair, so that call does not reach
the test scenes' parasitics.

The fix is ``HOLD_KEEP_INPUTS=1`` (``flow/repair_modes.tcl``): the input
ports' 282 nets are set ``dont_touch`` for the hold repair alone. The
third trace session ran it on the same database:

.. code-block:: text

    trace: before   shift_slow   -0.249 ns at g_dir[3].u_rx_lane.held[38]$_DFFE_PN0P_/D from rx3_error
    trace: after    shift_slow    0.322 ns at g_dir[3].u_rx_lane.held[38]$_DFFE_PN0P_/D from rx3_error
    trace: after    shift_fast    0.060 ns at g_dir[3].u_rx_lane.held[38]$_DFFE_PN0P_/D from rx3_error
         rx3_error (in)          107.4 fF  0.1286 ns
         input3792/X (buf_1)       3.9 fF  0.1465 ns
         hold62843/X (dlygate4sd3_1)  9.9 fF  0.5993 ns
    [INFO RSZ-0032] Inserted 43 hold buffers.

The port's net keeps its extraction and the repair puts a delay cell at
the capture end, behind the input buffer's other load. The setting is off
by default in this commit: the layout of record below was built without
it, and ``make final`` from a clean checkout builds that layout. Turning
it on rebuilds the second round.

Second round (variant ``eco``, 143 minutes)
-------------------------------------------

.. code-block:: text

    clock_eco: 2 gate copies given a driver
    clock_eco_tap: 9 cells bring 25 taps towards the latest tap's mean 3.370 ns
    clock_balance: clock_eco_fabric round 3, 3.860 ns against 3.875 ns
    [INFO RSZ-0036] Found 517 capacitance violations.
    [INFO RSZ-0038] Inserted 29 buffers in 533 nets.
    eco_electrical: 9 buffers added (8 at drivers), 0 pins left as they are
    [INFO RSZ-0099] Repairing 470 out of 470 (100.00%) violating endpoints...
           0* | ... |   -1.118 |     -161.6 |     -138.7 |    470 | g_bank\[5\].u_bank.data_wdata\[30\]$_DFFE_PN0P_/D
        final | ... |   -0.331 |     -144.5 |       -1.6 |     12 | u_regs.reg_rdata\[8\]$_DFFE_PN0P_/D
    repair_modes: before shift   slow setup   6.641 ns (TNS     0.000,     0 ends)  hold  -0.249 ns (TNS    -0.457,     2 ends)
    repair_modes: after  func    slow setup  -0.331 ns (TNS    -1.694,    12 ends)  hold   0.147 ns (TNS     0.000,     0 ends)
    repair_modes: after  shift   slow setup   6.641 ns (TNS     0.000,     0 ends)  hold   0.069 ns (TNS     0.000,     0 ends)
    repair_modes: 989 hold buffers, 42 of them new, 0.61% of cell area
    eco: 341 nets touched, 229 wires cleared
    [INFO ANT-0002] Found 6 net violations.    (first route; 0 after one repair)

The setup repair made 491 moves in about 90 minutes (39 cells resized,
20 buffers added, 2 removed, 13 pin swaps) and left 12 endpoints in the
session, against 152 in runs/026. The capacitance margin of 25% found 517
nets over it on the extraction and buffered 29 of them; the rest are long
routed nets whose Steiner estimate gives ``repair_design`` nothing to
move. The hold repair is runs/026's, so the session again read the miss
on ``rx3_error`` as met.

Sign-off
--------

``make handoff`` (its own extraction, the views and their read-back) ran
first, 43 minutes; its four views were committed to ``views/`` with the
pending rows (``ee5b040``). Then ``make signoff SIGNOFF_FLAGS=--record``
ran in one piece in /work/rel on ``ee5b040``: the hand-off was up to date,
and ``signoff run`` took 90 minutes on 8 jobs.

.. code-block:: text

    PASS  rebuilt      4 of 4 items passed
    PASS  antenna      1 of 1 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    OPEN  electrical   25 of 28 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout62832/X 306.6 fF (at most 300)
            (the same pin in shift and capture)
    PASS  corners      15 of 15 items passed
    OPEN  slack        53 of 57 items passed
            fail setup/func/slow_1p08V_125C: -0.3497 ns (at least 0), u_ahb_bridge.reg_addr[2]$_DFFE_PN0P_/Q to u_regs.reg_rdata[0]$_DFFE_PN0P_/D; 39 of 51098 endpoints miss, by 4.487 ns in all
            fail hold/shift/slow_1p08V_125C: -0.14308 ns (at least 0), rx3_error to g_dir[3].u_rx_lane.held[38]$_DFFE_PN0P_/D; 2 of 50270 endpoints miss, by 0.2462 ns in all
            fail hold/shift/typ_1p20V_25C: -0.1014 ns (at least 0), rx3_error to g_dir[3].u_rx_lane.held[38]$_DFFE_PN0P_/D; 3 of 50270 endpoints miss, by 0.179 ns in all
            fail hold/shift/fast_1p32V_m40C: -0.13087 ns (at least 0), rx3_error to g_dir[3].u_rx_lane.held[38]$_DFFE_PN0P_/D; 4 of 50270 endpoints miss, by 0.3468 ns in all
    PASS  clocks       27 of 27 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF OPEN freesia_tm (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, levels, faults, record

The other passing checks are ``lock``, ``design``, ``size``,
``structure``, ``bench``, ``equiv``, ``coverage``, ``mutants``, ``rtl``,
``power``, ``crossings``, ``grid``, ``parasitics``, ``placement``,
``constrained``, ``exceptions``, ``sdc`` and ``macros``. ``runs/signoff.csv``
is this run's record. The IR tool's logs give 11.6 mV (0.97%) on VDD and
11.2 mV (0.93%) on VSS at 156.5 mW for the traffic workload.

The 39 failing setup endpoints by start and end:

.. code-block:: text

      8 u_regs.diag_bank[]/Q              -> gate copy enables (GATE)
      8 u_init.init_req[]/Q               -> g_bank[].u_bank.data_wdata[] and side_wdata[]
      8 u_queue_mgr.u_link_table.valid[]/Q -> g_dir[].u_rx_lane.u_cell_list.segment_state[]
      5 u_queue_mgr.u_link_table.valid[]/Q -> u_queue_mgr.cell_count[], q_head_len[]
      3 u_queue_mgr.free_in_cell[]/Q       -> gate copy enables (GATE)
      3 g_dir[].u_rx_lane.u_beat_buffer.bank_req[]/Q -> g_bank[].u_bank.side_wdata[], data_wdata[]
      2 u_ahb_bridge.reg_addr[]/Q          -> u_regs.reg_rdata[]
      1 g_dir[].u_scheduler.credit[]/Q     -> g_dir[].u_scheduler.grant_class[]
      1 g_bank[].u_bank.rsp[]/Q            -> u_scrubber.request_valid[]

The worst path, the register read from ``u_ahb_bridge.reg_addr[2]`` to
``u_regs.reg_rdata[0]``, loses most of its time in weak drivers on long
nets: the flop drives 152 fF at 0.96 ns of slew, and placement buffers
``place50540`` and ``place50515`` (``sg13g2_buf_2``) drive 596 and 287 fF
at 1.53 and 0.76 ns of slew, 2.5 ns of the path between them.

The project's own scripts ran on the same database and parasitics: the
clock report, hold share, utilisation, four-state run and chain
description with shift simulation by hand beside the sign-off run's last
steps, to have their figures early, and then in ``make signoff`` itself
after the shift-workload IR (``ir-shift`` passes, 2.8 mV or 0.23% on VDD
at 38.3 mW). Every script of the ``make signoff`` pass gave the same
lines as the hand run; the whole command took 127 minutes and ended with
exit 1 on the clock report:

.. code-block:: text

    FOURSTATE 1489 cycles checked, 0 with an unknown control output
    SCAN PASS: 16 chains
    hold_share: PASS in every mode (0.61%, 989 hold buffers)
    utilisation: PASS 51.78% (132810 cells 2650376 um2, 16 macros 2748959 um2, core 10426918 um2), target 52.0% +- 1.0
    clock_report: FAIL func slow  clk        domain    21763 pins, insertion 3.041-3.521 ns, skew 0.481 ns
    clock_report: FAIL shift slow  shift_clk1 group 1    5485 pins, insertion 3.650-4.116 ns, skew 0.465 ns core 3.650-4.116
    clock_report: FAIL capture slow  test_clk   domain    21951 pins, insertion 2.663-4.116 ns, skew 1.452 ns

The clock report fails on insertion at the slow corner, as in runs/026,
and on the test clock's domain figure in capture, which counts the phase
counter (clocked 0.5 ns ahead of the core by design); every group's skew
is met (0.400 to 0.465 ns slow).

Figures before and after
------------------------

.. list-table:: runs/026 and this run on ``signoff``'s extraction
   :header-rows: 1

   * - Item
     - runs/026
     - This run
   * - func setup, slow
     - -0.645 ns, 175 endpoints, TNS -29.14 ns
     - -0.350 ns, 39 endpoints, TNS -4.49 ns
   * - Shift hold (slow / typical / fast)
     - -0.143 / -0.102 / -0.133 ns
     - -0.143 / -0.101 / -0.131 ns
   * - Capacitance misses, slow
     - 2 (309.6 and 301.9 fF)
     - 1 (306.6 fF)
   * - Hold buffers
     - 989, 0.61%
     - 989, 0.61%
   * - ``signoff`` verdict
     - FAIL (stale pending row and old views); open slack, electrical
     - OPEN: slack, electrical; 28 checks pass

Next
----

- Build the second round again with ``HOLD_KEEP_INPUTS=1``, which the
  third trace session showed mending the ``rx3_error`` miss at its
  capture end, and judge it on ``signoff``'s extraction.
- The test scenes of the ECO session read the extraction after the clock
  ECO's edits, so edited clock nets keep their old routed wire there;
  reading those scenes' parasitics before any edit would remove the
  0.10 ns that the session adds to some test-mode clocks.
- The worst setup paths run through weak drivers on long nets
  (``sg13g2_buf_1`` and ``_2`` at 0.8 to 1.5 ns of slew); the repair's
  moves stop at 0.33 ns in the session. A slew bound tighter than the
  Liberty's for the ECO's ``repair_design``, or a register on the read
  path of ``u_regs``, are the candidates; neither was run.
- The fanout repair buffer ``fanout62832`` is a ``sg13g2_buf_1`` whose
  routed load exceeds its estimate by more than 25%: sizing the fanout
  buffers for their estimated load, not the margin alone, is the next
  step there.
