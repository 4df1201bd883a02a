Third ECO round of the repaired RTL
===================================

Run 029's layout (RTL ``e4eead4``) missed targets that run 027 had met:
functional hold at bank 4's data SRAM (-0.084 ns fast), shift hold on scan
inputs (-0.141 ns fast, ``scan_in[0]`` and ``scan_in[5]`` among them), the
``tx1_ready`` budget (-0.150 ns), skew in ``clk`` group 1 and the ``clk``
domain (0.620 and 0.720 ns), and it missed setup and insertion by more
than run 027's figures (-0.491 ns; 3.592 ns on ``clk``, 5.047 ns in the
shift groups). This run finds the causes on run 029's databases, mends
them in the ECO stage, and adds a third round that repairs run 029's
layout (now the variant ``eco2``) into the variant ``eco``.

Why the repair read hold misses as met
--------------------------------------

A probe session (a scratch copy of ``flow/eco.tcl`` that loads run 029's
routed database with sign-off's extraction of it into all six scenes, as
the round does, outside the repository) first read the worst paths as
sign-off does, to the picosecond: -0.0843 ns at ``A_DIN[22]`` of bank 4's
data SRAM (fast), -0.1410 ns from ``mod3_change`` (shift fast) and
-0.1499 ns from ``tx1_ready`` (setup, slow).

Three tests followed in that session:

.. code-block:: text

    Q net g_bank[4].u_bank.data_wdata[22]: wire 78.8 fF (fast), A_DIN[22] hold -0.084298
    buffer put on the net:        wire 148.1 fF (estimate), A_DIN[22] hold 0.127532
    buffer taken out (remove_buffers): the joined net carries the buffer's net name, A_DIN[22] hold 0.096243
    extraction read again:        the joined net is not named in it and keeps no wire, A_DIN[22] hold -0.280400

    repair_timing -hold (the rounds' arguments): 4 new nets, 3 nets with changed pins,
      23 nets with their pins as loaded but another wire capacitance, among them
        g_bank[0].u_bank.data_wdata[45]   extracted 108.62 fF, now 214.49 fF
        net3624                           extracted  65.19 fF, now 206.13 fF
        g_bank[4].u_bank.data_wdata[3]    extracted  70.32 fF, now 199.16 fF
      after the repair: every scene's hold slack 0.050 ns or more
      extraction read again:  shift fast hold -0.141 ns (6 endpoints)

The repair edits nets to try its moves, and a net that it restores keeps
the placement estimate in place of its extracted wire, at two to three
times the extraction on these nets. ``net3624`` is the net of
``input3625`` on the path from ``mod3_change``: with 206 fF in place of
65 fF, the path reads 0.5 ns slower and the repair counts the endpoint
as mended. With the extraction read again, the miss returns at the same
figure. The same mechanism explains the second round of run 029, whose
repair reported both scenes met while the routed paths held no new cell.
A buffer that a script takes out with ``remove_buffers`` is worse: the
joined net can take the buffer's net name, which the extraction does not
know.

The mend, in ``flow/eco_refresh.tcl`` (``ECO_REFRESH=1``): after every
repair command the session reads the extraction again into the scenes
and gives the placement estimate back to each net that is new or whose
pins differ from the routed database's, with
``est::estimate_parasitic_net``. The hold repair runs up to three passes,
each judged on the extraction read again; a buffer that the round takes
out keeps the joined net's name.

The clock trees
---------------

Run 029's second round balanced the ``clk`` taps by their means and put
15 delay cells ahead of 15 of 26 taps. A balance by means delays each
tap's latest register too: group 1's latest register moved from 3.360 ns
(``eco1``) to 3.592 ns at the slow corner. One of the cells,
``clock_eco_tap6_delay64232``, lies ahead of the tap that clocks bank 4's
data SRAM, whose hold then failed.

The shift groups' insertion exceeded ``clk``'s by 1.46 ns (run 027: 0.60
ns). The test clock's last trunk repeater, ``test_clk_repeater62457`` at
(2097, 794), drives the core mux's test input at (3145, 879) over a
route of 3.9 mm (Metal4 and Metal5) that runs down to the die's southern
edge and back, 534 fF, with 1.31 ns of slew at the mux input and 1.12 ns
through the mux at the slow corner; the two repeaters before it drive
1.1 mm each at 118 and 158 fF. The route was the same in ``base``.

The third round (``CLOCK_ECO_REMOVE``, ``CLOCK_ECO_FABRIC_REDO``,
``CLOCK_ECO_BALANCE=0``, ``CLOCK_ECO_WIRE_SLEW``) takes out the second
round's 15 tap cells and the first round's fabric delay before its
incremental router starts (a join under that router stops it with
GRT-0703, as the first start of this round did), balances no tap,
repeats each clock wire whose loads see more than 0.5 ns of slew on a
straight line at most 400 um a piece, and pads the fabric registers
again to the core's mean under the test clock.

The setup paths
---------------

``tx1_ready`` reaches ``g_dir[1].u_tx_lane.buffer_used[4]`` through two
``sg13g2_dlygate4sd3_1`` that the first round's hold repair put on the
path (``hold63714``, ``hold63715``, 1.28 ns between them at the slow
corner); sign-off read that path at -0.300 ns on ``eco1`` and -0.150 ns
on ``eco2``. The worst path of ``eco2`` runs through an
``sg13g2_xnor2_1`` at 1.7 ns of slew. The third round buffers each
output pin over 0.6 ns of slew on a failing setup path
(``ECO_SETUP_SLEW``), and swaps the hold cells on failing setup paths
for faster delay cells where every hold path through them keeps its
margin (``ECO_HOLD_TRIM``), both in ``flow/eco_mends.tcl``.

The round
---------

``make final`` in a clone at ``8619629`` (build folder of run 029,
whose ``eco`` was renamed ``eco2`` with its extraction, so that only the
third round ran) took 68 minutes on 12 threads: 59 for ``flow/eco.tcl``,
9 for the flow's finishing steps. Three earlier starts of the round,
from uncommitted states of the same change, ended in the tree step: the
first stopped when the incremental router met the first joined net
(GRT-0703), which moved the removal ahead of the router; the second
stopped on a joined net that a later removal in the same chain had
joined again; the third was stopped by hand before that step, to skip
such loads. The round's log:

.. code-block:: text

    clock_eco_remove: 15 cells taken out as clock_eco_tap*_delay64*
    clock_eco_remove: 6 cells taken out as clock_eco_fabric_*
    clock_eco_repeat: net test_clk_repeater_net62456, 2 loads over 0.500 ns (worst 1.306 ns), 1128 um from test_clk_repeater62457, 2 repeaters
    clock_eco_repeat: net core_root_registers62465, 1 loads over 0.500 ns (worst 0.817 ns), 1808 um from core_root_registers62466, 4 repeaters
    clock_balance: clock_eco_fabric round 3, 3.812 ns against 3.905 ns
    [INFO RSZ-0099] Repairing 21 out of 21 (100.00%) violating endpoints...
        final | ... |    0.050 | ... | g_dir\[0\].u_rx_lane.u_cell_list.head\[4\]$_DFF_PN0_/D
    eco_refresh: after the setup repair, the extraction read again into 2 scenes and 73 new or changed nets estimated (56 s)
    eco_mends: eco_setup064502 buffers _022938_ (sg13g2_mux2_1), 1 endpoints, worst -0.006 -> 0.707 ns
    eco_mends: eco_setup164503 buffers _065165_ (sg13g2_xnor2_1), 1 endpoints, worst 0.042 -> 0.786 ns
    eco_mends: eco_setup264504 buffers _063476_ (sg13g2_a22oi_1), 1 endpoints, worst 0.786 -> 0.786 ns, no gain
    eco_mends: eco_setup364505 buffers _110928_ (sg13g2_nand3_1), 1 endpoints, worst 0.786 -> 0.786 ns, no gain
    repair_modes: before func    slow setup  -0.042 ns (TNS    -0.045,     2 ends)  hold   0.007 ns
    repair_modes: before func    fast setup   3.115 ns                                 hold  -0.053 ns (TNS -0.345, 10 ends)
    repair_modes: before shift   fast setup   7.872 ns                                 hold   0.049 ns
    [INFO RSZ-0032] Inserted 2 hold buffers.
    repair_modes: hold pass 1 leaves -0.053 ns as the worst hold slack of any scene on the extraction
    repair_modes: hold pass 2 leaves -0.053 ns as the worst hold slack of any scene on the extraction
    repair_modes: hold pass 3 leaves -0.053 ns as the worst hold slack of any scene on the extraction
    repair_modes: mending round 1 tried 17 delay cells, 0 endpoints refused for setup
    eco_mends: 0 hold cells on failing setup paths, 0 made faster
    repair_modes: 1259 hold buffers, 19 of them new, 0.77% of cell area
    eco: 176 nets touched, 111 wires cleared
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

In each of the three hold passes ``repair_timing -hold`` reported every
scene met (0.050 ns), the second and third with no cell added, and each
time the extraction read again showed the same -0.053 ns: the repair's
own moves mend nothing here that its restored nets do not hide. The 17
delay cells that ``flow/repair_modes.tcl`` then put in front of the
endpoints met every scene on the extraction read again. The setup repair
reached +0.050 ns in its own view; read again, two endpoints missed, two
of the four buffers at slow drivers mended them, and two endpoints were
left at -0.042 ns. No hold cell lay on a failing setup path once the
setup repair had run, so no hold cell was swapped; the path from
``tx1_ready`` meets setup with its two hold cells.

Each round's view against sign-off's
------------------------------------

Worst slack in ns (failing endpoints) after each round's repair, as the
round's session read it, beside sign-off's timing of the routed round on
its own extraction (the timing folders of ``make final``'s extraction for
``eco1`` and ``eco2``, and of ``make handoff``'s for ``eco``):

.. list-table::
   :header-rows: 1

   * - Scene
     - Round 1, session
     - ``eco1``, sign-off
     - Round 2, session
     - ``eco2``, sign-off
     - Round 3, session
     - ``eco``, sign-off
   * - func slow setup
     - -0.643 (213)
     - -0.626 (306)
     - -0.503 (24)
     - -0.491 (13)
     - -0.042 (2)
     - -0.004 (1)
   * - func slow hold
     - 0.159
     - 0.008
     - 0.158
     - 0.004
     - 0.158
     - 0.158
   * - func fast hold
     - 0.050
     - -0.053 (11)
     - 0.052
     - -0.084 (13)
     - 0.050
     - 0.050
   * - shift slow hold
     - 0.143
     - 0.007
     - 0.148
     - 0.098
     - 0.181
     - 0.181
   * - shift fast hold
     - 0.050
     - -0.096 (29)
     - 0.050
     - -0.141 (7)
     - 0.050
     - 0.050
   * - capture slow hold
     - 0.143
     - 0.007
     - 0.148
     - 0.098
     - 0.180
     - 0.180
   * - capture fast hold
     - 0.050
     - -0.001 (1)
     - 0.050
     - 0.045
     - 0.050
     - 0.050

The first two rounds read hold at the margin in every scene where
sign-off read misses of up to 0.141 ns; the third round's view equals
sign-off's in every hold figure and lies 38 ps from it in setup. The
typical corner, which the rounds do not load, reads func hold 0.093 ns
and setup 2.112 ns on ``eco``.

Hand-off views and the clock report
-----------------------------------

``make handoff`` (35 minutes, its own extraction in ``build/signoff/views``)
passed its read-back. The LEF loses two obstructions, the old trunk
wire's pieces outside the core along the die's southern edge; its 491
pins and the outline are run 029's. The extraction's timing, in ns:

.. code-block:: text

    func     slow  setup -0.004 (1 endpoint)  u_queue_mgr.u_link_table.valid[1] -> g_dir[0].u_rx_lane.u_cell_list.head[4]
    func     slow  hold   0.158
    func     typ   setup  2.112   hold  0.093
    func     fast  setup  3.162   hold  0.050
    shift    slow  setup  6.452   hold  0.181
    shift    typ   setup  7.541   hold  0.105
    shift    fast  setup  8.122   hold  0.050
    capture  slow  setup  5.258   hold  0.180
    capture  typ   setup  7.515   hold  0.104
    capture  fast  setup  8.844   hold  0.050

The one setup miss crosses the die: ``place43798`` (``sg13g2_buf_16``, a
placement buffer of ``base``) drives 744 fF of wire, and the next
buffer's output comes 1.344 ns later; ``_174888_`` (``sg13g2_nand4_1``)
drives 59 fF at 1.08 ns of slew. The round's setup repair ended with
this endpoint as its worst at +0.050 ns; with the extraction read again
the round read two endpoints at up to -0.042 ns after its setup mends,
and its log does not name them. No path from an
input or to an output misses; ``tx1_ready`` to
``g_dir[1].u_tx_lane.buffer_used[4]`` is the worst setup path of the
typical and fast corners and meets them (2.112 and 3.162 ns).

``scripts/clock_report.tcl`` on that extraction:

.. code-block:: text

    clock_report: FAIL func slow  clk        group 0    5310 pins, insertion 2.938-3.328 ns, skew 0.390 ns
    clock_report: FAIL func slow  clk        group 1    5487 pins, insertion 2.947-3.438 ns, skew 0.491 ns
    clock_report: FAIL func slow  clk        group 2    5489 pins, insertion 2.978-3.434 ns, skew 0.457 ns
    clock_report: FAIL func slow  clk        group 3    5488 pins, insertion 2.866-3.339 ns, skew 0.473 ns
    clock_report: FAIL func slow  clk        domain    21776 pins, insertion 2.866-3.438 ns, skew 0.572 ns
    clock_report: PASS func fast  clk        domain    21776 pins, insertion 1.262-1.634 ns, skew 0.373 ns
    clock_report: FAIL shift slow  shift_clk0 group 0    5495 pins, insertion 3.725-4.115 ns, skew 0.390 ns core 3.725-4.115 fabric 3.732-3.877
    clock_report: FAIL shift slow  shift_clk1 group 1    5487 pins, insertion 3.734-4.225 ns, skew 0.491 ns
    clock_report: FAIL shift slow  shift_clk2 group 2    5489 pins, insertion 3.764-4.221 ns, skew 0.457 ns
    clock_report: FAIL shift slow  shift_clk3 group 3    5488 pins, insertion 3.653-4.126 ns, skew 0.473 ns
    clock_report: FAIL shift slow  test_clk   domain        6 pins, insertion 2.628-3.941 ns, skew 1.314 ns
    clock_report: FAIL shift fast  test_clk   domain        6 pins, insertion 1.141-1.764 ns, skew 0.624 ns
    clock_report: PASS shift fast  shift_clk0 group 0    5495 pins, insertion 1.590-1.899 ns, skew 0.309 ns core 1.747-1.899 fabric 1.590-1.653
    clock_report: FAIL capture slow  test_clk   domain    21965 pins, insertion 2.628-4.225 ns, skew 1.597 ns

Every ``clk`` group and the domain meet 0.6 ns again (0.572 ns), and so
does every shift group (0.390 to 0.491 ns); the slow corner's FAIL lines
of ``clk`` and the shift groups are insertion, against 3.0 ns. ``clk``
reaches 3.438 ns. The test clock reaches the core mux 1.120 ns after its
port, which lies on the western edge 3.4 mm from the mux (``clk``, from
the northern edge, reaches it at 0.451 ns), so the shift groups reach
4.225 ns, 0.109 ns over run 027's 4.116 ns, and the test clock's
registers spread over 1.597 ns in capture (run 027: 1.452 ns) from the
phase counter at 2.628 ns to the groups' latest registers. In shift,
group 0's fabric registers lie within its core registers' span at the
slow corner and 0.094 to 0.309 ns before them at the fast corner.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran as one command in a clean
clone of ``22aa84c`` (``make restore-mtimes`` first; the build folder
held the layout and the hand-off views above, so ``make final`` and
``make handoff`` found nothing to do). Its ``signoff run
signoff/freesia_tm.toml -j 8 --record`` took 80 minutes and ended in
SIGNOFF OPEN:

.. code-block:: text

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  bench        17 of 17 items passed, 89 s
    PASS  coverage     3 of 3 items passed, 262 s
    PASS  crossings    10 of 10 items passed, 409 s
    PASS  antenna      1 of 1 items passed, 526 s
    PASS  gatesim      24 of 24 items passed, 728 s
    PASS  mutants      2 of 2 items passed, 935 s
    PASS  electrical   28 of 28 items passed, 2669 s
    OPEN  slack        56 of 57 items passed, 2679 s
            fail setup/func/slow_1p08V_125C: -0.004277 ns (at least 0), u_queue_mgr.u_link_table.valid[1]$_DFFE_PN0P_/Q to g_dir[0].u_rx_lane.u_cell_list.head[4]$_DFF_PN0_/D; 1 of 51226 endpoints miss, by 0.004277 ns in all
    PASS  lvs          11 of 11 items passed, 3252 s
    PASS  clocks       27 of 27 items passed, 3947 s
    PASS  drc          3 of 3 items passed, 4110 s
    PASS  routing      6 of 6 items passed, 4497 s
    PASS  ir           2 of 2 items passed, 4821 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF OPEN freesia_tm (not signed off): 29 passed; open: slack; not applicable: frozen, levels, faults, record

The other passing checks are ``lock``, ``design``, ``size``,
``structure``, ``equiv``, ``grid``, ``rtl``, ``power``, ``placement``,
``parasitics``, ``macros``, ``corners``, ``exceptions``, ``constrained``
and ``sdc``. Its timing equals that of the hand-off's extraction above in
every figure that both give. Every hold item passes, the worst at 0.050
ns (fast, each mode). The fanout, capacitance and slew reports list no
miss. The ``clocks`` items put the port registers at most 0.193 ns from
``clk``'s mean in ``func`` (limit 0.5 ns), 0.206 ns from the shift
clocks' (limit 3 ns) and 0.258 ns from the test clock's in capture (limit
0.75 ns). Mutants: 28 of 30 caught (3 others proved equivalent), 18 of 20
in control logic; coverage 98.9% of lines and 98.2% of branches. The
``ir`` items give 11.5 mV (0.955%) on VDD at
``core_group1_south1_level1_21`` and 11.3 mV (0.938%) on VSS at 160.1 mW,
and the IR tool's log gives the same worst drops. ``runs/signoff.csv`` is
this run's record.

The same command then ran the project's own scripts on ``eco`` (25
minutes for ``make ir-shift``, 121 minutes in all) and exited with an
error, since the clock report fails:

.. code-block:: text

    ir-shift: PASS power (39.4 mW), PASS ir: 2.78 mV (0.232%) on VDD, 2.77 mV (0.230%) on VSS
    FOURSTATE 1489 cycles checked, 0 with an unknown control output
    FOURSTATE PASS                       (and FAIL, as expected, with unknown inputs)
    scan_chains: lengths 1370 to 1372, group counts 5485, 5483, 5485, 5484, 0 scan flops on no chain
    SCAN PASS: 16 chains
    hold_share: PASS in every mode (0.77%, 1259 hold cells, 35 of them hold_mend)
    utilisation: PASS 52.13% (134538 cells 2686564 um2, 16 macros 2748959 um2, core 10426918 um2), target 52.0% +- 1.0
    clock_report: FAIL in func slow, shift slow, shift fast, capture slow, capture fast

The clock report on sign-off's extraction gave the same lines as the one
on the hand-off's extraction above.

Against run 027's figures
-------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Run 027
     - Run 029
     - Run 030
   * - Functional hold, every corner
     - met
     - -0.084 ns fast, -0.050 ns typical
     - met (0.050 ns fast, 0.093 ns typical)
   * - Shift hold
     - -0.131 ns fast, -0.143 ns slow, from ``rx3_error``
     - -0.141 ns fast on 7 inputs
     - met (0.050 ns fast, 0.181 ns slow)
   * - Input and output budgets kept by the block in ``func``
     - every one
     - ``tx1_ready`` -0.150 ns
     - every one
   * - Skew, ``clk`` groups and domain, slow
     - 0.400 to 0.465 ns, domain 0.481 ns
     - group 1 0.620 ns, domain 0.720 ns
     - 0.390 to 0.491 ns, domain 0.572 ns
   * - Skew, shift groups, slow
     - 0.400 to 0.465 ns
     - up to 0.620 ns
     - 0.390 to 0.491 ns
   * - Functional setup, slow
     - -0.350 ns
     - -0.491 ns (13 endpoints)
     - -0.004 ns (1 endpoint)
   * - Insertion, ``clk``, slow
     - 3.521 ns
     - 3.592 ns
     - 3.438 ns
   * - Insertion, shift groups, slow
     - 4.116 ns
     - 5.047 ns
     - 4.225 ns
   * - The test clock's own domain in capture, slow
     - 1.452 ns
     - 2.42 ns
     - 1.597 ns

Two figures stay worse than run 027's: the shift groups' insertion
(4.225 against 4.116 ns) and the test clock's spread in capture (1.597
against 1.452 ns). Both follow the test clock's path to the core mux,
which the third round shortened from 1.72 to 1.12 ns at the slow corner
but which still reaches the mux 0.67 ns after ``clk``. Functional setup misses by 4 ps on one endpoint.

Pictures and rebuild
--------------------

``runs/final.png``, ``runs/routed.png``, ``runs/clock_tree.png`` and
``runs/ir.png`` are drawn from ``eco`` by the commands of ``make
pictures`` (the IR map from the sign-off run above, drop 5.2 to 11.5 mV).
``make final`` at ``8619629`` or later rebuilds all four variants from
the committed files; the build folder of this run held ``base``,
``eco1`` and ``eco2`` from run 029, and the commits since leave the flow
and the first two rounds as they were: the new steps run only under the
third round's settings, and the files that the earlier stages source
gained procedures that they do not call. This was read from the diffs,
not shown by a rebuild.
