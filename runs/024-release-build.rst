Release build from a clean checkout
===================================

This run builds the layout of record from an empty build folder with
``make final`` and judges it with ``make signoff`` in one piece, with
``signoff run --record``. It is the first routed layout with the clock
structure of runs/023, the scan-enable tree, the 4 um TopMetal2 straps and
an ECO stage that leaves no open net. The release is tagged on the commit
of the sign-off run.

What changed since runs/023
---------------------------

- The ECO stage takes the double-width rule off the clock nets before it
  routes (``flow/eco.tcl``). In runs/023 the router's repair rerouted 16
  nets under the rule, although it had edited only some of them, and wrote
  them back with gaps that it did not report. On
  ``test_clk_west66382`` a Metal4 path of the ECO's database ends in a
  single point at (19.2, 856.8) um, and nothing covers the 25 um up to the
  via stack at (19.2, 882.0) um, which the flow's database routes in one
  segment. Wires that are not routed again keep their width.
- The scan-enable tree of ``d1b3e3e`` is kept from repair, and the tree
  stage stopped on it at once on the first build from a clean checkout:

  .. code-block:: text

      [ERROR ODB-0373] Attempt to connect iterm to dont_touch net scan_enable_level0_782_net

  The clock-gate copies that the tree stage makes join the enable nets of
  their originals. ``flow/cts.tcl`` now opens a kept net for that join,
  and gives the farther half of any scan-enable net over eight loads to a
  new buffer of its driver's kind (262 buffers for 145 copies in this
  run). ``flow/pre_global_route.tcl`` frees the tree before global
  routing, because an antenna diode cannot join a kept net either.

The ECO fix was first tried on runs/023's flow layout (variant ``eco3``,
same extraction, 6 threads). Its session repeated runs/023's repair line for
line, and ``signoff`` then read:

.. code-block:: text

    PASS  parasitics   3 of 3 items passed
    PASS  routing      6 of 6 items passed
    OPEN  slack        56 of 57 items passed
            fail setup/func/slow_1p08V_125C: -0.98036 ns (at least 0), u_init.init_req[504]$_DFF_PN0_/Q to g_bank[4].u_bank.side_wdata[13]$_DFFE_PN0P_/D; 422 of 51129 endpoints miss
    figures: period_ns=10 setup_slack_ns=-0.98036 hold_slack_ns=0.008121

The 16 opens are gone, and with them runs/023's hold misses in transmit
lane 1, whose capture clock ran through an open arm. ``antenna`` passed
on it too.

Flow's layout (variant ``base``)
--------------------------------

The checkout was cloned from ``fa94702`` into a folder with an empty build
link and ran ``make build/signoff/extract/parasitics/slow_1p08V_125C.spef``
(the flow to GDS, then ``signoff``'s extraction) on 12 threads. After the
tree stage stopped on ODB-0373, the fix above (``a52bfe9`` and
``3b7084c``) was pulled and the same command went on from the tree stage.

.. list-table:: Stage times, variant ``base``
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 2 min
     -
   * - Global placement, with scan stitching and the scan-enable tree
     - 9 min 28 s
     - chains of 1,370 to 1,371 flops
   * - Tree stage
     - 13 min
     - 25 gate copies and 120 splits for slew, 262 scan-enable buffers added
   * - Global routing
     - 16 min 56 s
     - zero overflow (Metal2 32%, Metal3 45%, Metal4 10%, Metal5 27%), 484 diodes
   * - Detailed routing
     - 42 min 25 s
     - zero violations after three iterations, 234 diodes
   * - Final report
     - 8 min 55 s
     -

Repair in every mode, first try
-------------------------------

``make final`` then ran the ECO stage of ``3b7084c`` on the extraction (12
threads). The clock balance put 29 delay cells ahead of early taps, and
the session's repair ended as follows:

.. code-block:: text

    repair_modes: after  func    slow setup  -0.643 ns (TNS   -70.697,   366 ends)  hold   0.146 ns (TNS     0.000,     0 ends)
    repair_modes: after  shift   fast setup   8.383 ns (TNS     0.000,     0 ends)  hold   0.050 ns (TNS     0.000,     0 ends)
    repair_modes: after  capture fast setup  10.076 ns (TNS     0.000,     0 ends)  hold   0.051 ns (TNS     0.000,     0 ends)
    repair_modes: 1342 hold buffers, 809 of them new, 0.83% of cell area
    eco: 73 nets taken off their non-default rule

Detailed routing ended with zero violations and no antenna violation, but
the extraction of ``make handoff`` found one open net:

.. code-block:: text

    fail slow_1p08V_125C: 1 of 132884 loaded nets have no or partial parasitics (unrouted or open?): core_trunk_east_repeater61331

The net is the east trunk arm between its repeater and the trunk tap. In
the flow's database its east end runs on wide Metal4 and Metal5 wires to
(4298.88, 882.42) um and on to the tap's via stack at (4336.32, 882.42) um.
The router rerouted that end, partly at single width, and in the ECO's
database the Metal5 path from (4284.48, 882.42) um is a single point, so
the arm stops 52 um short of the tap. A net taken off the rule can still be
written back with a gap where wide and narrow wires meet. The ECO stage of
``2d775b8`` therefore clears the wires of all 73 of these nets and routes
them again whole at single width, like the 1,929 nets that the repair
touched. The first ECO's database is kept outside the build folder for
comparison.

Repair in every mode, second try (the layout of record)
--------------------------------------------------------

With the ECO stage of ``2d775b8`` the session repeated the first try's
repair line for line (29 delay cells, func setup -0.643 ns in its own
view, hold met in every scene, 1,342 hold buffers), then routed the 1,929
touched nets and the 73 clock nets again. Detailed routing ended with zero
violations after one antenna round (two nets, two diodes) and no antenna
violation:

.. code-block:: text

    eco: 73 nets taken off their non-default rule, to be routed again
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

``make handoff`` then extracted the layout with ``signoff`` and wrote and
read back every view:

.. code-block:: text

    PASS  parasitics   3 of 3 items passed, 1426 s
    handoff exit 0

The LEF abstract and the three timing models in ``views/`` and the pictures
``final.png``, ``routed.png`` and ``clock_tree.png`` in runs/ are this
layout's. ``make signoff`` with ``SIGNOFF_FLAGS=--record`` runs next on
the commit that holds them.

One-piece sign-off
------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on ``28a354a`` in /work/rel
(the handoff stamp was current, so the views were not built again), with
``signoff`` on 8 jobs for 74 minutes:

.. code-block:: text

    SIGNOFF OPEN freesia_tm (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, levels, faults, record

.. list-table:: Open items of the one-piece run
   :header-rows: 1

   * - Check
     - Figure
   * - ``slack``
     - func setup -1.317 ns at the slow corner, 581 of 51,098 endpoints, TNS -193.6 ns
       (worst ``g_dir[0].u_rx_lane.u_beat_buffer.bank_req[100]`` to the enable of a
       clock-gate copy, ``_352054__part7/GATE``); shift hold -0.014 ns at the fast corner
       on one endpoint (``rx0_data[12]`` to ``g_dir[0].u_rx_lane.held[56]``); every other
       scene met
   * - ``clocks``
     - clock-pin slew 168.4 ps against 150 ps at the typical corner (83 of 21,935 pins);
       capture port skew of the test clock 1.005 ns against 0.75 ns at the slow corner
       (84 of 723 port registers) and 0.755 ns at the typical (4)
   * - ``electrical``
     - at the slow corner 52 slew misses (worst bank 5's SRAM ``A_ADDR[9]``, 1.976 ns
       against 0.595 ns) and 73 capacitance misses (worst ``fanout62118/X``, 535.1 fF
       against 300 fF); 3 slew and 23 capacitance misses at the typical corner, 3 and 6
       at the fast

Passed: ``lock``, ``rebuilt``, ``design``, ``size``, ``bench``,
``structure``, ``equiv``, ``coverage``, ``antenna``, ``gatesim`` (20 of 20),
``mutants``, ``rtl``, ``crossings``, ``lvs`` (11 of 11), ``parasitics``,
``corners``, ``drc`` (3 of 3), ``exceptions``, ``constrained``, ``sdc``,
``grid``, ``power`` (156.6 mW for the traffic workload at the typical
corner), ``placement``, ``macros``, ``routing``, ``ir`` (VDD 0.964%, VSS
0.933%, against 1.6% and the 1.44% aimed for) and ``goals`` (die area
10,719,000 um2). ``runs/signoff.csv`` is this run's record.

Functional setup reads 0.67 ns worse on the extraction than the ECO
session's -0.643 ns, and 0.34 ns worse than the eco3 trial. The clock nets
that the ECO stage now routes again at single width are slower than the
wide wires that the balance was measured on, and the worst path ends at a
clock-gate copy's enable. This was not traced further.

The session that ran ``make signoff`` ended while its shift-workload IR
run was still going, so the project's own scripts ran again on the same
checkout, layout and sign-off folder, one after another with the same make
targets (``make ir-shift fourstate scan-sim clock-report hold-share
utilisation``):

.. list-table:: Own scripts on the layout of record
   :header-rows: 1

   * - Script
     - Result
   * - ``make ir-shift``
     - PASS: shift workload 38.26 mW, drop 0.230% on VDD and 0.226% on VSS
   * - ``make fourstate``
     - PASS: 1,489 cycles, no control output unknown; the run with unknown
       inputs fails as it should (501 of 1,519 cycles)
   * - ``make scan-sim``
     - PASS: 16 chains of 1,370 to 1,371 flops, groups of 5,481 to 5,482,
       4 lockup latches; a flush and a random pattern shift through every
       chain of the final netlist
   * - ``make clock-report``
     - FAIL: ``clk`` insertion 2.993 to 3.523 ns at the slow corner (groups'
       skew 0.339 to 0.466 ns, domain 0.530 ns), 1.318 to 1.650 ns fast;
       ``hclk`` 1.287 to 1.453 ns; shift group 0 skew 1.273 ns slow and
       0.734 ns fast (its fabric registers at 2.754 to 2.920 ns, its core
       registers at 3.648 to 4.028 ns); the test clock in capture 2.670 to
       4.068 ns slow, a spread of 1.398 ns
   * - ``make hold-share``
     - PASS: 0.83% of cell area (1,342 hold buffers) in every mode
   * - ``make utilisation``
     - PASS: 51.79% (132,877 cells, 2,651,205 um2 in a core of
       10,426,918 um2), against 52% +- 1

``runs/ir.png`` is the traffic workload's drop map of this sign-off run
(``scripts/ir_picture.py``): VDD 5.1 to 11.6 mV, VSS 5.2 to 11.2 mV, the
worst between the middle banks of the south row.

Release run
-----------

``signoff run signoff/freesia_tm.toml --release`` ran on its own, on 8 jobs
for 81 minutes, on commit ``3eb9159`` in the same checkout and build folder
(the layout of ``make final`` above, its views and this record's README
figures; between ``28a354a`` and ``3eb9159`` only records and documents
changed). It wrote to ``build/signoff/release``, so the ``--record``
run's folder stayed for the own scripts.

.. code-block:: text

    SIGNOFF FAIL freesia_tm (not signed off): 28 passed; failed: slack, clocks, electrical; not applicable: frozen, levels, faults

Under the release bars an item on the pending list fails instead of
standing open, so the three open checks of the ``--record`` run fail here
with the same figures: func setup -1.317 ns at the slow corner (581
endpoints) and shift hold -0.014 ns at the fast corner (one endpoint);
clock-pin slew 168.4 ps at the typical corner (83 pins) and capture port
skew 1.005 ns at the slow corner; 52 slew and 73 capacitance misses at the
slow corner. ``record`` passes (21 of 21 items): every figure of
``runs/signoff.csv`` was measured again within its tolerance. Every other
check passed as in the ``--record`` run, 28 in all with ``record``.

Release 1.0 is tagged on the commit that records this verdict. The block
is not signed off.
