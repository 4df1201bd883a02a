Two ECO rounds in make final
============================

This run makes the ECO trial of runs/025 the flow: ``make final`` now
routes the variant ``base``, extracts it, repairs it in every mode as the
variant ``eco1``, extracts ``eco1`` and repairs it again on its own
parasitics as the variant ``eco``, which ``signoff`` judges by default.
It also adds two clock steps to the ECO stage, each at a cause that
runs/024 showed. The build ran from a clean clone of ``9216dcd`` (flow and
``base``) and ``602bb54`` (both rounds) in /work/rel, on 12 threads, with
an empty build folder.

Changes
-------

- ``Makefile``: the rules ``base`` to ``eco1`` (on
  ``build/signoff/extract``), ``signoff``'s extraction of ``eco1``
  (``build/signoff/extract-eco1``), and ``eco1`` to ``eco``. The first
  round works on the worst endpoint (``SETUP_REPAIR_TNS=0``), the second
  on the worst tenth of the failing endpoints (``SETUP_REPAIR_TNS=10``):
  past its 80 moves the repair still makes one move at each further
  endpoint, and at 100% runs/025's second round took 522 moves and about
  90 minutes.
- ``flow/Makefile``: ``ECO_ESTIMATE=1`` (runs/025) is now the default,
  with 80 setup moves, and ``ECO_CAP_MARGIN=15`` gives ``repair_design``
  in the ECO a 15% capacitance margin, since a new net's placement
  estimate fell short of its routed load in runs/025 (two repair buffers
  at 317 and 329 fF against 300 on the extraction).
- ``flow/clock_eco.tcl``, gate copies: a ``sg13g2_slgcp_1`` copy whose
  registers see more than 0.23 ns of clock slew at the slow corner on the
  extraction gets a ``sg13g2_buf_4`` beside it to drive them. On runs/024
  83 registers behind such copies read up to 168.4 ps at the typical
  corner against 150 ps. The slowest copy read 0.277 ns at the slow corner
  in this run's first ECO session, on the same base, so 150 ps typical is
  about 0.245 ns slow by the ratio of the two, and 0.23 ns leaves some
  margin. A first start at 0.21 ns selected 286 copies, seven
  times the ones over the limit, and was stopped before its repair.
- ``flow/clock_eco.tcl``, fabric under the test clock: the ECO's tap
  balance delays core taps, which the test clock passes too, while the
  fabric's registers keep the tree stage's delay ahead of the fabric mux's
  test input. Delay at that input (test modes only) now brings the fabric
  registers to the core's mean again, on the extraction.

Base (variant ``base``)
-----------------------

``make build/signoff/extract/parasitics/slow_1p08V_125C.spef`` took
118 minutes 56 seconds (flow about 80 minutes, extraction about 25). The
database matches runs/024's: 120 gate copies split for slew, 262
scan-enable buffers, 484 diodes at global routing and 234 in detailed
routing, zero violations.

First round (variant ``eco1``, 62 minutes)
------------------------------------------

.. code-block:: text

    clock_eco: 82 gate copies given a driver
    clock_eco_tap: 29 cells bring 25 taps towards the latest tap's mean 3.366 ns
    clock_balance: clock_eco_fabric round 1, 2.842 ns against 3.824 ns
    clock_balance: clock_eco_fabric round 3, 3.735 ns against 3.824 ns
    eco_electrical: 72 buffers added (66 at drivers), 0 pins left as they are
    repair_modes: before func    slow setup  -0.781 ns (TNS   -52.170,   211 ends)
    repair_modes: after  func    slow setup  -0.781 ns (TNS   -61.345,   250 ends)  hold   0.145 ns
    repair_modes: after  shift   fast setup   8.003 ns (TNS     0.000,     0 ends)  hold   0.051 ns
    repair_modes: 947 hold buffers, 414 of them new, 0.58% of cell area
    [INFO ANT-0002] Found 90 net violations.    (first route; 2 after one repair, 0 after two)

On ``base``'s extraction, after this round's gate drivers and tap cells,
the fabric registers were 0.98 ns ahead of the core's mean under the test
clock, the cause of runs/024's capture port
skew and shift group 0 spread. The hold repair needed 947 buffers, against
1,342 in runs/024 and 1,328 in runs/025's first round.

Second round (variant ``eco``)
------------------------------

.. code-block:: text

    clock_eco: 2 gate copies given a driver
    clock_eco_tap: 9 cells bring 25 taps towards the latest tap's mean 3.370 ns
    clock_balance: clock_eco_fabric round 3, 3.860 ns against 3.875 ns
    eco_electrical: 9 buffers added (8 at drivers), 0 pins left as they are
    [INFO RSZ-0099] Repairing 47 out of 470 (10.00%) violating endpoints...
           0* | ... |   -1.118 |     -161.6 |     -138.7 |    470 | g_bank\[5\].u_bank.data_wdata\[30\]$_DFFE_PN0P_/D
        final | ... |   -0.465 |     -150.9 |      -25.6 |    190 | g_dir\[0\].u_rx_lane.u_beat_buffer.meta\[20\]$_DFFE_PN0P_/D
    repair_modes: before shift   fast hold  -0.183 ns (6 ends); shift slow hold -0.249 ns (2 ends)
    repair_modes: after  func    slow setup  -0.465 ns (TNS   -25.717,   152 ends)  hold   0.147 ns
    repair_modes: 989 hold buffers, 42 of them new, 0.61% of cell area

On ``eco1``'s own extraction the session read func setup -1.118 ns before
the repair (-1.062 in runs/025's second round) and hold misses in shift
of -0.249 ns, far fewer than runs/025's (59 endpoints). The setup repair
took about 10 minutes; it ended at -0.465 ns in the session, against
-0.224 ns with every failing endpoint in runs/025.

Sign-off
--------

The steps of ``make signoff`` ran in /work/rel on 602bb54, in pieces side
by side to save time rather than as one command: ``make handoff`` (its
own extraction and the views) beside ``make fourstate``, ``scan-sim``,
``hold-share``, ``utilisation`` and ``ir-shift``; then
``signoff run signoff/freesia_tm.toml -j 8 --record`` beside
``make clock-report PARASITICS=build/signoff/views/parasitics`` (the
hand-off's extraction of the same layout in place of the sign-off run's).

.. code-block:: text

    FAIL  rebuilt      0 of 4 items passed
            fail views/freesia_tm.lef: differs from build/handoff/freesia_tm.lef
    PASS  antenna      1 of 1 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  parasitics   3 of 3 items passed
    OPEN  electrical   25 of 28 items passed
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst fanout62806/X 309.6 fF (at most 300), fanout62827/X 301.9 fF (at most 300)
    OPEN  slack        53 of 57 items passed
            fail setup/func/slow_1p08V_125C: -0.64548 ns (at least 0), u_regs.diag_bank[1]$_DFFE_PN0P_/Q to _352114__part7/GATE; 175 of 51098 endpoints miss, by 29.14 ns in all
            fail hold/shift/slow_1p08V_125C: -0.14313 ns (at least 0), rx3_error to g_dir[3].u_rx_lane.held[38]$_DFFE_PN0P_/D; 2 of 50270 endpoints miss
            fail hold/shift/typ_1p20V_25C: -0.10165 ns (at least 0), rx3_error to g_dir[3].u_rx_lane.held[38]$_DFFE_PN0P_/D; 3 of 50270 endpoints miss
            fail hold/shift/fast_1p32V_m40C: -0.13252 ns (at least 0), rx3_error to g_dir[3].u_rx_lane.held[38]$_DFFE_PN0P_/D; 4 of 50270 endpoints miss
    PASS  corners      15 of 15 items passed
    PASS  routing      6 of 6 items passed

``rebuilt`` failed because the run compared the views committed from
runs/024 with this layout's; the views in ``views/`` are now this layout's
(copied from ``build/handoff``), and ``signoff run --only rebuilt --out
build/signoff/rebuilt`` on them then passed 4 of 4. The rest of the run:

.. code-block:: text

    PASS  ir           2 of 2 items passed
    FAIL  clocks       27 of 28 items passed
            fail pending/*: nothing fails under the pending row freesia_tm:clocks: remove the row
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  26 of 26 items passed
    PASS  sdc          31 of 31 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF FAIL freesia_tm (not signed off): 26 passed; failed: clocks, rebuilt; open: slack, electrical; not applicable: frozen, levels, faults, record

``clocks`` now passes on the layout: the clock-pin slew at the typical
corner (168.4 ps on runs/024) and the test clock's port skew in capture
(1.005 ns) are met, from the gate-copy drivers and the fabric's test-clock
delay. Its only failing item is the stale pending row, which is removed.
With the views and the row committed, the same run would give SIGNOFF
OPEN on ``slack`` and ``electrical``; that has not been run again.
``ir`` gives 0.96% on VDD and 0.93% on VSS at 156 mW in the IR tool's
logs. ``runs/signoff.csv`` is this run's record.

.. list-table:: runs/024 and this run on ``signoff``'s extraction
   :header-rows: 1

   * - Item
     - runs/024
     - This run
   * - func setup, slow
     - -1.317 ns, 581 endpoints, TNS -193.6 ns
     - -0.645 ns, 175 endpoints, TNS -29.1 ns
   * - Hold
     - shift fast -0.014 ns, 1 endpoint
     - shift -0.143 ns slow, -0.102 typical, -0.133 fast, up to 4
       endpoints from the input ``rx3_error``; func and capture met
   * - Slew and capacitance misses, slow
     - 52 and 73
     - 0 and 2 (309.6 and 301.9 fF against 300)
   * - Slew and capacitance misses, typical and fast
     - 3 and 23, 3 and 6
     - none
   * - Hold buffers (``make hold-share``)
     - 0.83% (1,342)
     - 0.61% (989)
   * - Utilisation (``make utilisation``)
     - 51.79%
     - 51.78%
   * - ``clk`` insertion, slow (``make clock-report``)
     - 2.99 to 3.52 ns
     - 3.045 to 3.513 ns
   * - Test clock insertion, slow
     - up to 4.07 ns
     - up to 4.107 ns
   * - Shift group 0 skew, slow
     - 1.273 ns
     - 0.422 ns (every group 0.401 to 0.465 ns)
   * - ``clk`` domain skew, slow / fast
     - 0.530 / 0.332 ns
     - 0.469 / 0.302 ns

The own scripts: ``fourstate`` passed (clean run, bad input caught),
``scan-sim`` passed (16 chains), ``hold-share`` passed (0.61% in every
mode), ``utilisation`` passed (51.78%), ``ir-shift`` passed (power 5 of
5, IR 2 of 2, 38.3 mW), and ``clock-report`` failed on insertion in func,
shift and capture at the slow corner and on the test clock's domain
figure in capture (1.444 ns slow, 0.802 ns fast), which counts the phase
counter's two registers, clocked 0.5 ns ahead of the core by design
(``CTS_PHASE_LEAD_NS``); every group's skew is met.

The setup miss is smaller than the first round's trial of runs/025
(-1.057 ns) but larger than its second round with every failing endpoint
repaired (-0.286 ns): the bound on the second round's repair costs it.
The shift hold misses come from a receive-lane input whose port budget
follows the tree; the ECO session read it as met, as in runs/025's first
round, and the cause has not been traced.
