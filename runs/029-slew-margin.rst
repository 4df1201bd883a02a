Layout of the repaired RTL with a placement slew margin
=======================================================

This run lays out the RTL of runs/028 (``e4eead4``) again from placement,
with the scan repair of ``flow/scan.tcl`` (synchroniser first stages kept
off the flop before a lockup latch), and tries one change to the flow's
electrical repair. It ran in a clean clone of ``9f0995d`` with the commits
named below, on 12 threads, reusing synthesis and the floorplan of
runs/028, whose inputs are unchanged.

Trial at global routing
-----------------------

runs/028's worst setup path at the slow corner ran through a
``sg13g2_nor4_1`` that the placement's electrical repair left at 2.3 ns of
slew on sign-off's extraction, against the Liberty limit of 2.507 ns. Two
flows ran side by side from the same floorplan up to global routing:

- A: ``9f0995d`` as it stands;
- B: ``2610f2c``, which sets ``SLEW_MARGIN = 50`` for placement, the tree
  and global routing (``flow/config.mk``), so that their
  ``repair_design`` holds slew to about 1.25 ns. The ECO rounds keep no
  slew margin (``ECO_SLEW_MARGIN``, unset, in ``flow/repair_modes.tcl``).

.. code-block:: text

    placement repair_design   A: 189 slew, 389 fanout, 43 capacitance violations; 1071 buffers in 457 nets, 29 resized
                              B: 926 slew, 389 fanout, 24 capacitance violations; 1806 buffers in 932 nets, 337 resized
    after the tree (flow's func view)    A: -1.163 ns   B: -1.181 ns (worst at a group gate's enable)
    after global routing and its repair  A: -0.499 ns, 1 endpoint   B: +0.056 ns, 0 endpoints

A was stopped at detailed routing and B went on. B's flow took 117
minutes; detailed routing ended with no violation, and 24, 272 and 21
diodes were inserted in the antenna rounds. ``flow/scan.tcl`` built 16
chains of 1,370 to 1,372 flops, groups of 5,483 to 5,485, and six lockup
latches.

Sign-off's extraction of ``base``
---------------------------------

``make final`` runs ``signoff run --only parasitics`` on ``base``; its
timing folder holds sign-off's timing of each scene on that extraction:

.. code-block:: text

    func     slow  setup -2.188 ns (650 endpoints, TNS -283.4)   runs/028's base: -2.031 ns on 913 endpoints
    func     fast  hold  -0.052 ns (36 endpoints)
    shift    fast  hold  -1.043 ns (682 endpoints; the flow repairs hold in func only, the ECO rounds in every mode)

The worst path, ``g_dir[3].u_tx_slot_frame.frame[1]`` to
``g_dir[3].u_tx_lane.transport_data[53]``, still runs through a
``sg13g2_buf_1`` that drives 278 fF at 1.75 ns of slew on the extraction.
The flow's view of the same path was over 2 ns better: its wire estimate
falls short of the extraction.

Placement estimate against the extraction
-----------------------------------------

``scripts/wire_rc_fit.tcl`` (new) compares each signal net's wire
capacitance in sign-off's slow extraction of a routed database with the
flow's estimate of it. On B's ``base``:

.. code-block:: text

    wire_rc_fit: 124335 signal nets, 124335 with a wire in both views
    wire_rc_fit: wire capacitance, extraction 2882.7 pF, placement estimate 2260.5 pF, ratio 1.275
    wire_rc_fit: estimate     0 to     5 fF:  66049 nets, ratio median 1.159, tenth 0.745, ninetieth 1.715
    wire_rc_fit: estimate     5 to    20 fF:  32702 nets, ratio median 1.183, tenth 0.918, ninetieth 1.451
    wire_rc_fit: estimate    20 to    50 fF:  13285 nets, ratio median 1.214, tenth 0.980, ninetieth 1.443
    wire_rc_fit: estimate    50 to   100 fF:   6581 nets, ratio median 1.234, tenth 0.972, ninetieth 1.518
    wire_rc_fit: estimate   100 to    up fF:   5718 nets, ratio median 1.353, tenth 0.959, ninetieth 1.667
    wire_rc_fit: signal capacitance for equal sums 2.20714E-04 pF/um (platform 1.73072E-04)

With ``WIRE_FIT_ESTIMATE=global_routing`` on ``5_1_grt.odb`` against the
same extraction, the sums differ by 1.244, but by size the global-route
estimate is high on small nets (median 0.547 under 5 fF) and low on large
ones (median 1.442 over 100 fF), so no single factor fits it.

The placement estimate is what an ECO round gives the nets that it makes
or edits. ``flow/eco_wire_rc.tcl`` sets the fitted capacitance for the
rounds when ``ECO_WIRE_RC=1``.

First ECO round
---------------

The first two starts of ``eco1`` stopped at the setup repair's first move
with ``[ERROR GRT-0703] No segment was found in the routing that connects
to the pin position``: once with the fitted wire capacitance
(``1767a10``), and once with the platform's (``c34ec05``), at the worst
endpoint of each start (``g_bank[6].u_bank.data_wdata[62]`` and
``g_dir[3].u_tx_lane.transport_data[53]``). The repair tries buffer
removal first, and B's placement left more buffers on these paths than
runs/028's; ``75754a7`` gives the rounds' setup repair
``-skip_buffer_removal`` (``SETUP_SKIP_BUFFER_REMOVAL=1``) and turns the
fitted capacitance on (``ECO_WIRE_RC=1``). That the removal move caused the
stop is inferred from the move order and from the third start passing the
same point; the router's message names no net.

The third start (``75754a7``) ran the round in about 60 minutes:

.. code-block:: text

    clock_eco: 83 gate copies given a driver
    clock_eco: 112 cells in all
    eco_electrical: 15 buffers added (15 at drivers), 0 pins left as they are
    repair_modes: before func    slow setup  -0.643 ns (TNS   -37.795,   196 ends)  hold   0.012 ns (TNS     0.000,     0 ends)
    repair_modes: before func    fast setup   3.254 ns (TNS     0.000,     0 ends)  hold  -0.131 ns (TNS    -3.894,    75 ends)
    repair_modes: before shift   slow setup   6.196 ns (TNS     0.000,     0 ends)  hold  -0.440 ns (TNS    -4.528,    38 ends)
    repair_modes: before shift   fast setup   8.189 ns (TNS     0.000,     0 ends)  hold  -0.434 ns (TNS   -99.204,   548 ends)
    repair_modes: before capture slow setup   5.173 ns (TNS     0.000,     0 ends)  hold  -0.440 ns (TNS    -2.902,    28 ends)
    repair_modes: before capture fast setup   8.790 ns (TNS     0.000,     0 ends)  hold  -0.379 ns (TNS   -13.893,   135 ends)
    repair_modes: 282 input nets kept out of the hold repair
    repair_modes: after  func    slow setup  -0.643 ns (TNS   -41.660,   213 ends)  hold   0.159 ns (TNS     0.000,     0 ends)
    repair_modes: after  func    fast setup   2.714 ns (TNS     0.000,     0 ends)  hold   0.050 ns (TNS     0.000,     0 ends)
    repair_modes: after  shift   slow setup   5.846 ns (TNS     0.000,     0 ends)  hold   0.143 ns (TNS     0.000,     0 ends)
    repair_modes: after  shift   fast setup   8.189 ns (TNS     0.000,     0 ends)  hold   0.050 ns (TNS     0.000,     0 ends)
    repair_modes: after  capture slow setup   5.173 ns (TNS     0.000,     0 ends)  hold   0.143 ns (TNS     0.000,     0 ends)
    repair_modes: after  capture fast setup   8.790 ns (TNS     0.000,     0 ends)  hold   0.050 ns (TNS     0.000,     0 ends)
    repair_modes: 1089 hold buffers, 567 of them new, 0.66% of cell area
    [INFO DRT-0199]   Number of violations = 0.

Sign-off's timing of the first round
------------------------------------

``make final`` then ran ``signoff run --only parasitics -D variant=eco1``;
its timing folder gives sign-off's timing of ``eco1`` on its own
extraction. Worst slack in ns and failing endpoints, from its ``sta.tsv``
files:

.. code-block:: text

    func     slow  setup -0.626 (306 endpoints, TNS -58.1)  u_init.init_req[201] -> g_bank[1].u_bank.side_wdata[10]
    func     slow  hold   0.008
    func     typ   setup  1.769   hold -0.025 (3)           g_bank[4] data_wdata[2] -> A_DIN[2]
    func     fast  setup  2.985   hold -0.053 (11)          g_bank[4] data_wdata[2] -> A_DIN[2]
    shift    slow  setup  6.204   hold  0.007
    shift    typ   setup  7.492   hold  0.038
    shift    fast  setup  8.179   hold -0.096 (29)          mod3_change -> g_dir[3].u_scheduler.change_seen
    capture  slow  setup  5.179   hold  0.007
    capture  typ   setup  7.447   hold  0.038
    capture  fast  setup  8.793   hold -0.001 (1)           u_test_ctrl.phase[0] -> g_group[0].u_fabric_gate GATE

runs/028's first round read func setup -1.247 ns on 264 endpoints on its
extraction, 0.408 ns below its ECO session's -0.839 ns. Here the session's
-0.643 ns lies 17 ps from sign-off's -0.626 ns. The two runs differ in
placement and in the repair's settings as well as in the wire estimate, so
the agreement is not shown to come from the fit alone. The shift hold miss
moved again, to another receive-side input (``mod3_change``) that the
session's hold repair kept out (``HOLD_KEEP_INPUTS=1``) and read as met;
it was not traced. The same extraction's reports list no capacitance or
slew miss and fanout-limit violations at six pins (``eco_drive63601``,
``fanout63526``, ``g_bank[0].u_bank.data_wdata[63]``, listed twice,
``load_slew63590``, ``place51613`` and ``wire63563``, at 9 to 11 loads
against 8);
sign-off's ``electrical`` check did not run.

``signoff run signoff/freesia_tm.toml -D variant=eco1 --only crossings
-j 2`` in a folder of its own, and the project's own scripts, on ``eco1``
(the clock report on sign-off's extraction of it; its other modes had not
been written when this record was):

.. code-block:: text

    PASS  crossings    10 of 10 items passed, 206 s
    scan_chains: lengths 1370 to 1372, group counts 5485, 5483, 5485, 5484, 0 scan flops on no chain
    scan_chains: PASS
    SCAN PASS: 16 chains
    hold_share: PASS func 0.66% (1089 hold cells, 18 of them hold_mend, 17783 of 2681592 um2), 0.63% on paths timed for hold in this mode (1028 cells)
    hold_share: PASS shift 0.66% (1089 hold cells, 18 of them hold_mend, 17783 of 2681592 um2), 0.43% on paths timed for hold in this mode (714 cells)
    hold_share: PASS capture 0.66% (1089 hold cells, 18 of them hold_mend, 17783 of 2681592 um2), 0.43% on paths timed for hold in this mode (714 cells)
    hold_share: PASS in every mode
    utilisation: PASS 52.08% (134244 cells 2681592 um2, 16 macros 2748959 um2, core 10426918 um2), target 52.0% +- 1.0
    clock_report: FAIL func slow  clk        domain    21776 pins, insertion 2.825-3.410 ns, skew 0.585 ns
    clock_report: PASS func slow  hclk       domain      187 pins, insertion 1.262-1.407 ns, skew 0.145 ns

``crossings`` passing confirms on a layout the repair of ``flow/scan.tcl``
that runs/028's sign-off asked for. ``runs/029-eco1.png`` shows ``eco1``
by unit (``scripts/layout_picture.py``). ``scripts/wire_rc_fit.tcl`` was
seen to fail (``wire_rc_fit: FAIL, WIRE_FIT_SPEF is unset or names no
file``) on a run without a SPEF.

Not run
-------

When these files were written the second ECO round of ``make final`` had
started on ``eco1``'s extraction (about 143 minutes in runs/027), and ``make handoff``, ``make signoff
SIGNOFF_FLAGS=--record``, the shift-workload IR and the clock report of
every mode had not run on this layout. ``views/``,
``doc/scan_chains.rst``, ``runs/signoff.csv`` and the README's pictures
stay runs/027's. The flow and the first round are rebuilt from the
committed files by ``make final`` at ``75754a7`` or later.
