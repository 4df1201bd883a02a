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

Second ECO round (variant ``eco``, 98 minutes)
----------------------------------------------

Before the round, ``make -f flow/Makefile eco-view ECO_FROM=eco1`` with
``eco1``'s extraction compared the repair session's timing of the routed
``eco1`` with sign-off's: every one of the twelve scenes passed, with no
difference over 0.5 ps in the worst 100 endpoints, the shift hold miss on
``mod3_change`` (-0.096 ns) included. The session and sign-off therefore
agree on a routed database; what differs is the session's estimate of
what its repair changes.

``make final`` in a fresh clone of ``41f2af3`` (``make restore-mtimes``,
the build folder of the first round kept) ran the second round on
``eco1``'s extraction in 98 minutes, most of them in the setup repair:

.. code-block:: text

    clock_eco: 1 gate copies given a driver
    clock_eco_tap: 15 cells bring 26 taps towards the latest tap's mean 3.262 ns
    clock_balance: clock_eco_fabric round 1, 4.684 ns against 4.647 ns
    [INFO RSZ-0036] Found 419 capacitance violations.
    [INFO RSZ-0038] Inserted 47 buffers in 425 nets.
    eco_electrical: 0 buffers added (0 at drivers), 0 pins left as they are
    [INFO RSZ-0099] Repairing 360 out of 360 (100.00%) violating endpoints...
        final |       0 |      82 |        8 |      0 |    17 |    +0.0% |   -0.503 |     -144.5 |       -3.4 |     29 | g_bank\[7\].u_bank.side_wdata\[10\]$_DFFE_PN0P_/D
    repair_modes: before func    slow setup  -0.503 ns (TNS    -3.375,    24 ends)  hold   0.008 ns (TNS     0.000,     0 ends)
    repair_modes: before func    fast setup   2.970 ns (TNS     0.000,     0 ends)  hold  -0.130 ns (TNS    -2.604,    36 ends)
    repair_modes: before shift   fast setup   8.179 ns (TNS     0.000,     0 ends)  hold  -0.161 ns (TNS    -2.878,    55 ends)
    repair_modes: before capture fast setup   8.759 ns (TNS     0.000,     0 ends)  hold  -0.037 ns (TNS    -0.099,     5 ends)
    repair_modes: after  func    slow setup  -0.503 ns (TNS    -3.359,    24 ends)  hold   0.158 ns (TNS     0.000,     0 ends)
    repair_modes: after  func    fast setup   2.964 ns (TNS     0.000,     0 ends)  hold   0.052 ns (TNS     0.000,     0 ends)
    repair_modes: after  shift   fast setup   8.179 ns (TNS     0.000,     0 ends)  hold   0.050 ns (TNS     0.000,     0 ends)
    repair_modes: after  capture fast setup   8.759 ns (TNS     0.000,     0 ends)  hold   0.050 ns (TNS     0.000,     0 ends)
    repair_modes: 1240 hold buffers, 151 of them new, 0.75% of cell area
    eco: 667 nets touched, 445 wires cleared
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The setup repair made 107 moves (82 cells resized up, 8 buffers, 17 pin
swaps). It started at -0.715 ns (TNS -61.1 ns, after the tree balance
and the electrical repair), reached -0.503 ns within five moves and ended
at TNS -3.4 ns, but its worst endpoint,
``g_bank[7].u_bank.side_wdata[10]``, stayed at -0.503 ns through the
other moves.

Hand-off views and sign-off's timing of ``eco``
-----------------------------------------------

``make handoff`` (its own ``signoff run --only parasitics`` in
``build/signoff/views``, the four views and their read-back) passed in 31
minutes. The LEF's 491 pins, the outline and the six supply taps of each
rail equal runs/027's. The views were committed with the pending rows
below before the sign-off run (``896cad8``). The timing folder of that
extraction gives, in ns:

.. code-block:: text

    func     slow  setup -0.491 (13 endpoints, TNS -1.6)  u_init.init_req[807] -> g_bank[7].u_bank.side_wdata[10]
    func     slow  hold   0.004
    func     typ   setup  1.886   hold -0.050 (4)         g_bank[4] data_wdata[22] -> A_DIN[22]
    func     fast  setup  3.023   hold -0.084 (13)        g_bank[4] data_wdata[22] -> A_DIN[22]
    shift    slow  setup  6.218   hold  0.098
    shift    typ   setup  7.499   hold  0.104
    shift    fast  setup  8.182   hold -0.141 (7)         mod3_change -> g_dir[3].u_scheduler.change_seen
    capture  slow  setup  5.128   hold  0.098
    capture  typ   setup  7.415   hold  0.104
    capture  fast  setup  8.770   hold  0.045

Setup agrees with the session within 12 ps. The 13 failing setup
endpoints start at the receive lanes' ``bank_req`` (4), the initialiser's
``init_req`` (3) and one each at the queue manager, the register block,
the transmit lane and slot framer and the input ``tx1_ready``. On the
worst path a ``sg13g2_xnor2_1`` of the bank's check-bit tree drives 135
fF at 1.7 ns of slew (1.47 ns of delay), and an ``sg13g2_inv_1`` and a
placement ``sg13g2_buf_1`` drive 144 and 147 fF at 0.9 ns; the repair
resized nothing on it.

Both hold misses were read as met by the session after its hold repair
(0.052 and 0.050 ns), so they lie 0.136 and 0.191 ns from it. The SRAM
path's capture clock passes ``clock_eco_tap6_delay64232``, one of the 15
tap delay cells of this round, which the balance at the slow corner put
ahead of the tap that clocks bank 4's data SRAM. The seven shift misses start at the
inputs ``mod3_change``, ``mod1_profile[1]``, ``rx0_data[0]``, ``[2]`` and
``[4]`` and ``scan_in[0]`` and ``[5]``, whose budgets are timed from the
fabric's reset register ``u_fabric_reset.first``; at the fast corner it is
clocked at 1.772 ns and the register behind ``mod3_change`` at 2.341 ns,
while the trees are balanced at the slow corner. The path from
``mod3_change`` holds no hold buffer. Why the session read both misses as
met was not traced. One candidate for the shift miss, not tested: ``flow/repair_modes.tcl``
reads the test scenes' extraction after the tree balance and the setup
repair have edited nets, so those scenes may time an edited net on the
extraction of the net before the edit.

A probe session after the sign-off run (a scratch copy of
``flow/eco.tcl`` on ``eco1`` with the second round's settings, stopped
after the tree balance and the test scenes' load, outside the
repository) read the worst paths before the hold repair at -0.081 ns
(bank 4's ``A_DIN[22]``, fast), -0.161 ns (``mod3_change``, shift fast)
and -0.127 ns (``rx0_data[4]``, shift fast), within 21 ps of sign-off's
figures on the routed ``eco``. The round's hold repair began at the
``mod3_change`` endpoint and reported every scene met, yet in sign-off's
reports of ``eco`` both worst paths hold only cells of ``eco1`` (the
register's ``D`` net is the same net as in ``eco1``). The repair
therefore read them as mended without a cell on their paths. ``flow/repair_modes.tcl`` notes that a net
which the repair edits and then restores is timed on the placement
estimate from then on, which runs/027 found on an input's net; that the
same happens here on nets inside the block is the leading candidate and
was not shown.

The fanout reports list three pins over the limit of 8 (``wire64252``,
``wire64286``, ``max_cap64282``, 10 and 11 loads); the database gives 5
to 8 of those loads as ``sg13g2_antennanp`` diodes, which the
``electrical`` check leaves aside. The capacitance and slew reports list
no miss.

The project's own scripts ran on ``eco`` beside the hand-off (the clock
report on the hand-off's extraction, identical in inputs to sign-off's):

.. code-block:: text

    scan_chains: lengths 1370 to 1372, group counts 5485, 5483, 5485, 5484, 0 scan flops on no chain
    scan_chains: PASS
    SCAN PASS: 16 chains
    hold_share: PASS func 0.75% (1240 hold cells, 18 of them hold_mend, 20249 of 2685742 um2), 0.71% on paths timed for hold in this mode (1170 cells)
    hold_share: PASS shift 0.75% (1240 hold cells, 18 of them hold_mend, 20249 of 2685742 um2), 0.52% on paths timed for hold in this mode (862 cells)
    hold_share: PASS capture 0.75% (1240 hold cells, 18 of them hold_mend, 20249 of 2685742 um2), 0.52% on paths timed for hold in this mode (862 cells)
    utilisation: PASS 52.12% (134504 cells 2685742 um2, 16 macros 2748959 um2, core 10426918 um2), target 52.0% +- 1.0
    FOURSTATE 1489 cycles checked, 0 with an unknown control output
    clock_report: FAIL func slow  clk        group 1    5487 pins, insertion 2.972-3.592 ns, skew 0.620 ns core 2.972-3.592
    clock_report: FAIL func slow  clk        domain    21776 pins, insertion 2.871-3.592 ns, skew 0.720 ns
    clock_report: PASS func slow  hclk       domain      187 pins, insertion 1.262-1.407 ns, skew 0.145 ns
    clock_report: PASS func fast  clk        domain    21776 pins, insertion 1.265-1.691 ns, skew 0.426 ns
    clock_report: FAIL shift slow  shift_clk1 group 1    5487 pins, insertion 4.428-5.047 ns, skew 0.620 ns core 4.428-5.047
    clock_report: PASS capture fast  test_clk   group 0    5495 pins, insertion 1.952-2.424 ns, skew 0.472 ns core 2.250-2.424 fabric 1.952-2.015
    clock_report: FAIL in func slow, shift slow, shift fast, capture slow, capture fast

Between ``eco1`` and ``eco`` the latest clock arrival of group 1 at the
slow corner rose from 3.360 to 3.592 ns, so that group's skew (0.620 ns)
and the domain's (0.720 ns) now miss 0.6 ns as well as insertion; in
``eco1`` the domain read 2.825 to 3.410 ns, skew 0.585 ns. Which of the
round's cells caused the rise was not traced.

Sign-off
--------

``signoff run signoff/freesia_tm.toml -j 8 --record`` ran on ``896cad8``
in /work/rel2 (the clone of the second round, checked out at that
commit), 99 minutes, and ended in SIGNOFF OPEN:

.. code-block:: text

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  bench        17 of 17 items passed, 59 s
    PASS  crossings    10 of 10 items passed, 326 s
    PASS  antenna      1 of 1 items passed, 472 s
    PASS  gatesim      24 of 24 items passed, 833 s
    PASS  mutants      2 of 2 items passed, 1321 s
    PASS  lvs          11 of 11 items passed, 2104 s
    PASS  drc          3 of 3 items passed, 3080 s
    PASS  electrical   28 of 28 items passed, 3257 s
            note: antenna diodes count as capacitance, and not as fanout
    OPEN  slack        53 of 57 items passed, 3275 s
            fail setup/func/slow_1p08V_125C: -0.49143 ns (at least 0), u_init.init_req[807]$_DFF_PN0_/Q to g_bank[7].u_bank.side_wdata[10]$_DFFE_PN0P_/D; 13 of 51226 endpoints miss, by 1.635 ns in all
            fail hold/func/typ_1p20V_25C: -0.049633 ns (at least 0), g_bank[4].u_bank.data_wdata[22]$_DFFE_PN0P_/Q to g_bank[4].u_bank.u_data.macro/A_DIN[22]; 4 of 51151 endpoints miss, by 0.1139 ns in all
            fail hold/func/fast_1p32V_m40C: -0.084298 ns (at least 0), g_bank[4].u_bank.data_wdata[22]$_DFFE_PN0P_/Q to g_bank[4].u_bank.u_data.macro/A_DIN[22]; 13 of 51151 endpoints miss, by 0.4954 ns in all
            fail hold/shift/fast_1p32V_m40C: -0.141 ns (at least 0), mod3_change to g_dir[3].u_scheduler.change_seen$_DFF_PN0_/D; 7 of 50398 endpoints miss, by 0.727 ns in all
    PASS  clocks       27 of 27 items passed, 5640 s
    PASS  ir           2 of 2 items passed, 5820 s
    PASS  routing      6 of 6 items passed, 5894 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF OPEN freesia_tm (not signed off): 29 passed; open: slack; not applicable: frozen, levels, faults, record

The other passing checks are ``lock``, ``design``, ``size``,
``structure``, ``equiv``, ``coverage``, ``placement``, ``rtl``,
``power``, ``parasitics``, ``corners``, ``grid``, ``exceptions``,
``constrained``, ``sdc`` and ``macros``. Its timing equals that of the
hand-off's extraction above in every figure that both give. Mutants: 28
of 30 caught (3 others proved equivalent), 18 of 20 in control logic;
coverage 98.9% of lines and 98.2% of branches. The ``ir`` items give
11.5 mV (0.955%) on VDD at ``core_group1_south1_level1_21`` and 11.3 mV
(0.938%) on VSS at 160.1 mW; the IR tool's log gives 19.1 mV (1.59%) as
the worst drop on VDD's grid and 11.3 mV on VSS's, where runs/027's log
gave 11.6 and 11.2 mV. Where on the VDD grid the 19.1 mV lies was not
looked up. ``runs/signoff.csv`` is this run's record.

The clock report of ``make clock-report`` on this run's extraction gave the
same lines as the one on the hand-off's extraction above.
``make ir-shift`` (``signoff run signoff/freesia_tm_shift.toml --only
power,ir``, 29 minutes) passes both checks: 39.4 mW for the shift
workload, 2.78 mV (0.232%) on VDD and 2.76 mV (0.230%) on VSS.

Pictures and rebuild
--------------------

``runs/final.png``, ``runs/routed.png``, ``runs/clock_tree.png`` and
``runs/ir.png`` are drawn from ``eco`` by the commands of ``make
pictures``. The flow and both rounds are rebuilt from the committed files
by ``make final`` at ``41f2af3`` or later. The commits to ``flow/`` after
``2610f2c`` change only the ECO rounds (their settings in
``flow/Makefile``, ``flow/eco.tcl``, ``flow/eco_wire_rc.tcl`` and the
setup repair's buffer removal in ``flow/repair_modes.tcl``), and the one
after ``75754a7`` a comment.
