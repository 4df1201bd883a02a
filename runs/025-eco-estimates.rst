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
