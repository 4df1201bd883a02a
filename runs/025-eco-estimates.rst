ECO with estimated parasitics on new nets
=========================================

This run repairs the release build's flow layout again (variant ``base`` of
runs/024, the same extraction) with an ECO stage that times the nets it
adds, and judges the result with ``signoff``'s parasitics, timing, routing
and antenna groups. It is a trial: the layout of record stays runs/024.

Cause
-----

On runs/024 the ECO session read functional setup at -0.643 ns and
``signoff`` at -1.317 ns. The worst path of the sign-off run shows why:

.. code-block:: text

     2  303.9948    1.9165    1.3785    4.9045 ^ wire62186/X (sg13g2_buf_1)

``wire62186`` is a buffer that the ECO's ``repair_design`` added. The
session read the extraction, which has no parasitics for a net that the
repair makes, so it timed this buffer without its 304 fF of routed wire.
The session log says so on every repair:

.. code-block:: text

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

The same holds for the electrical misses: ``fanout62118`` and
``wire62113``, the worst capacitance misses, are the ECO's own buffers. The
other misses lie on nets that the router took the long way round, where
``repair_design`` finds a slew miss on the extraction but buffers along a
Steiner tree of the pins and changes nothing (a ``sg13g2_nand4_1`` drives
903 um of wire to ``g_dir[1].u_rx_lane.u_beat_buffer.bank_req[29]``, 192 fF
in both extractions, at 3.85 ns).

Changes
-------

The trial ran with these changes always on. On main they stand behind
``ECO_ESTIMATE=1`` (off by default), so that ``make final`` still builds
runs/024's layout; the trial is repeated with
``make -f flow/Makefile eco ECO_ESTIMATE=1 SETUP_REPAIR_ITERATIONS=80``
on the same base and extraction, 12 threads.

- ``flow/eco.tcl`` sets the estimator's source to placement after it reads
  the extraction (``est::set_parasitics_src placement``). A net that a
  repair makes or edits then gets the placement estimate in every scene,
  and every other net keeps its extraction. A session on the base database
  alone showed it: the 15 drivers without parasitics before
  ``repair_design`` were still 15 after it, and the worst slack did not
  move.
- ``flow/eco_electrical.tcl`` runs after a first ``repair_design`` and
  reads the pins still over a slew or capacitance limit. A driver over its
  limit gets a ``sg13g2_buf_8`` beside it, which then drives the routed
  wire; inputs over their limit on a net whose driver is within its limits
  get a ``sg13g2_buf_4`` beside them. In a trial session at the slow corner
  on the base database, 94 pins over a limit fell to one, and the worst
  setup slack rose from -2.534 to -2.215 ns.
- 80 setup moves in place of 40.

ECO session (12 threads, 51 minutes with routing and reports)
-------------------------------------------------------------

.. code-block:: text

    eco_electrical: 93 pins over a slew or capacitance limit after repair_design
    eco_electrical: 75 buffers added (69 at drivers), 0 pins left as they are
    repair_modes: after  func    slow setup  -0.781 ns (TNS   -62.443,   265 ends)  hold   0.145 ns
    repair_modes: after  shift   fast setup   8.350 ns (TNS     0.000,     0 ends)  hold   0.051 ns
    repair_modes: 1328 hold buffers, 795 of them new, 0.82% of cell area
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The setup repair started from -2.215 ns, the figure that the session now
reads with the new nets timed, reached -0.781 ns in 14 moves and then
stayed on ``u_queue_mgr.bank_req[696]`` for the remaining 66.

Sign-off
--------

``signoff run --only parasitics,timing,routing,antenna`` on the result
(8 jobs, 57 minutes, at times beside the release run of runs/024):

.. list-table:: runs/024 and this run on ``signoff``'s extraction
   :header-rows: 1

   * - Item
     - runs/024
     - This run
   * - func setup, slow
     - -1.317 ns, 581 endpoints, TNS -193.6 ns
     - -1.057 ns, 442 endpoints, TNS -139.3 ns
   * - Slew misses (slow / typical / fast)
     - 52 / 3 / 3
     - 1 (2.51 ns against 2.507) / 0 / 0
   * - Capacitance misses (slow / typical / fast)
     - 73 / 23 / 6
     - 8 (worst 328.9 fF against 300) / 0 / 0
   * - Hold, shift
     - -0.014 ns fast, 1 endpoint
     - -0.210 ns fast (37), -0.198 ns typical (6), -0.072 ns slow (1)
   * - Hold, capture and func
     - met
     - capture fast -0.114 ns (5) and output hold -0.022 ns (5); func fast
       -0.021 ns (1)
   * - Clock-pin slew, typical
     - 168.4 ps, 83 pins
     - 168.4 ps, 79 pins
   * - Capture port skew, slow
     - 1.005 ns
     - 1.060 ns
   * - ``parasitics``, ``routing``, ``antenna``, ``corners``, ``sdc``,
       ``constrained``, ``exceptions``
     - pass
     - pass

Setup and the electrical limits gain, but hold now misses in every test
mode, mostly from the receive lanes' inputs. The worst, ``rx3_sop`` to
``g_dir[3].u_rx_lane.held[42]``, had three hold buffers in runs/024 and
has one here, and the session read it as met. The session view of the
final database has not been compared with ``signoff``'s.

Second round (variant ``eco2``)
-------------------------------

The second round repaired the first round's result on ``signoff``'s
extraction of it, with the same ECO stage and all failing endpoints in the
setup repair:

.. code-block:: text

    make -f flow/Makefile eco ECO_FROM=eco ECO_VARIANT=eco2 ECO_ESTIMATE=1 \
        SETUP_REPAIR_ITERATIONS=80 SETUP_REPAIR_TNS=100 SIGNOFF_PARASITICS=<first round's extraction>

(the trial ran the branch form of the stage, with the estimate always on
and these settings on the command line). On 12 threads it took 130 minutes,
the first 40 beside the release run of runs/024. The setup repair did not
stop at 80 iterations with ``-repair_tns 100``: it ran 522 and took about 90
minutes.

.. code-block:: text

    clock_eco: 11 delay cells in the clk trees
    eco_electrical: 7 buffers added (6 at drivers), 0 pins left as they are
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -1.062 |     -163.2 |     -138.1 |    501 | _351866__part8/GATE
        final |       2 |      41 |       21 |      0 |    14 |    +0.0% |   -0.224 |     -144.1 |       -1.6 |      9 | g_bank\[7\].u_bank.side_wdata\[13\]$_DFFE_PN0P_/D
    repair_modes: before shift   fast setup   8.409 ns (TNS     0.000,     0 ends)  hold  -0.275 ns (TNS    -3.709,    59 ends)
    repair_modes: after  func    slow setup  -0.224 ns (TNS    -1.941,    13 ends)  hold   0.147 ns (TNS     0.000,     0 ends)
    repair_modes: 1456 hold buffers, 128 of them new, 0.90% of cell area
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

``signoff run -D variant=eco2 --only parasitics,slack,electrical`` (8
jobs, 31 minutes):

.. code-block:: text

    PASS  parasitics   3 of 3 items passed
    OPEN  slack        56 of 57 items passed
            fail setup/func/slow_1p08V_125C: -0.28621 ns (at least 0), u_queue_mgr.u_link_table.valid[0]$_DFFE_PN0P_/Q to u_queue_mgr.q_head_len[43]$_DFF_PN0_/D; 49 of 51098 endpoints miss, by 4.682 ns in all
    OPEN  electrical   25 of 28 items passed
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst fanout63097/X 329.2 fF (at most 300), fanout63116/X 316.6 fF (at most 300)

Hold is met in every mode and corner (worst +0.012 ns, func fast; shift
fast +0.046 ns), setup is met everywhere but func at the slow corner, and
two capacitance misses at the slow corner remain of the electrical limits.
This is the best routed result so far. ``routing``, ``antenna``,
``clocks``, ``lvs``, ``drc`` and the other checks have not run on it, and
it is not the layout of record: ``make final`` runs one ECO round with the
estimate off. Making it the layout of record takes ``make final`` running
both rounds with the extraction between them, then ``make signoff`` from a
clean checkout.
