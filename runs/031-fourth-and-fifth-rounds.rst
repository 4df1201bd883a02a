Fourth and fifth ECO rounds of the repaired RTL
===============================================

Run 030's layout (RTL ``e4eead4``, third ECO round) met functional hold
at every corner, every port budget and 0.6 ns of skew in every ``clk``
group and shift group, but three figures stayed short of what run 027
had reached or of the specification: functional setup missed by 4 ps on
one endpoint, the shift groups' insertion reached 4.225 ns at the slow
corner (run 027: 4.116 ns), and the test clock's own registers spread
over 1.597 ns in capture (run 027: 1.452 ns; the specification allows
0.6 ns). This run reads the causes on run 030's extraction and adds two
ECO rounds: the third round's result is now the variant ``eco3``, the
fourth round makes ``eco4`` and the fifth ``eco``, which sign-off judges.

The test clock's path and the phase counter
-------------------------------------------

A probe session (outside the repository) loaded run 030's routed
database with the hand-off extraction at the slow corner in the capture
mode and read the clock arrival at every register clock pin. The earliest
two were the phase counter's registers, ``u_test_ctrl.phase[0]`` and
``phase[1]``, at 2.628 ns; every other register and SRAM clock pin lay
between 3.652 ns (``g_bank[3].u_bank.u_side.macro/A_CLK``) and 4.225 ns
(``g_dir[1].u_tx_lane.buffer_data[711]``). The phase counter hangs on the
test clock ahead of both root muxes, behind four ``sg13g2_dlygate4sd3_1``
that the tree stage put there to hold it ``CTS_PHASE_LEAD_NS`` (0.5 ns)
ahead of the core's latest register on the placement estimate; the ECO
rounds then delayed the core and never moved the counter. Its paths end
at itself and at the group gates' enables, which the test clock times
over its 25 ns period in shift and capture, and the functional mode holds
it clear (``scan_mode`` low). In shift the test clock's domain also holds
the two reset synchronisers, at 3.779 and 3.941 ns.

The latest register's clock path, late arrivals at the slow corner:

.. code-block:: text

    test_clk (in)                       0.049
    test_clk_repeater62459/X            0.194   sg13g2_buf_16, 119 fF
    test_clk_repeater62458/X            0.399   sg13g2_buf_16, 158 fF
    test_clk_repeater62457/X            0.636   sg13g2_buf_16,  79 fF
    clock_eco_repeat0_64477/X           0.788   sg13g2_buf_16, 102 fF   (third round)
    clock_eco_repeat0_64476/X           0.968   sg13g2_buf_16, 101 fF   (third round)
    u_test_ctrl.u_core_mux.u_mux/X      1.238   sg13g2_mux2_2
    core_trunk_root62461/X              1.463   sg13g2_buf_16, 439 fF
    u_test_ctrl.g_group[1].u_core_gate  2.393
    ...
    g_dir[1].u_tx_lane.buffer_data[711] 4.225

The first two trunk repeaters drive about 1.05 mm each; the third
round's two repeaters stand 345 um apart on the last 1.05 mm to the core
mux, routed straight (mostly Metal3), and each costs a buffer stage of
about 0.15 ns.

The fourth round
----------------

The fourth round (``eco3`` to ``eco4``; ``make final`` at ``750a2c9``,
which named its result ``eco``, renamed ``eco4`` with the hand-off's
extraction of it when the fifth round was added) takes the third round's two repeaters out before its incremental router
starts (``CLOCK_ECO_REMOVE='clock_eco_repeat0_*'``), so that the last trunk
repeater drives the core mux over one wire as the trunk's first two
pieces do; takes out the third round's fabric delay and pads the fabric
again to the core's mean under the test clock (``CLOCK_ECO_FABRIC_REDO``);
pads the phase counter to the same mean (``CLOCK_ECO_PHASE=1``, new in
``flow/clock_eco.tcl``); and, with the extraction read again after each
repair, runs the setup repair again while the slow scene misses its margin
(``ECO_SETUP_PASSES=3``, new in ``flow/repair_modes.tcl``). It took 50
minutes on 12 threads. Its log:

.. code-block:: text

    clock_eco_remove: 2 cells taken out as clock_eco_repeat0_*
    clock_eco_remove: 3 cells taken out as clock_eco_fabric_*
    clock_balance: clock_eco_fabric round 2, 3.502 ns against 3.539 ns
    clock_balance: clock_eco_phase round 4, 3.524 ns against 3.539 ns
    clock_balance: test_clk core 1 u_gate            5487 pins, 3.318-3.809 ns, mean 3.557 ns
    [INFO RSZ-0099] Repairing 2 out of 2 (100.00%) violating endpoints...
        final | ... |    0.058 | ... | g_dir\[0\].u_scheduler.grant_class\[3\]$_DFF_PN0_/D
    repair_modes: setup pass 1 leaves 0.058 ns as the slow scene's worst setup slack on the extraction
    repair_modes: before shift   fast ... hold  -0.077 ns (TNS    -0.270,     7 ends)
    repair_modes: hold pass 1 leaves -0.077 ns as the worst hold slack of any scene on the extraction
    repair_modes: hold pass 2 leaves -0.077 ns as the worst hold slack of any scene on the extraction
    repair_modes: mending round 1 tried 6 delay cells, 0 endpoints refused for setup
    repair_modes: 1266 hold buffers, 7 of them new, 0.77% of cell area
    eco: 41 nets touched, 25 wires cleared
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The setup repair mended both endpoints that the extraction showed (the
worst was run 030's miss), with two buffers and six upsized cells. The
core moving earlier under the test clock opened seven hold misses in shift
at the fast corner, the worst at ``g_dir[3].u_scheduler.change_seen`` on
the path from ``mod3_change``, whose input net the hold repair keeps out;
``repair_timing -hold`` again reported them met without a cell, and six
delay cells at the endpoints mended them on the extraction read again.

Sign-off's extraction of ``eco4`` (the ``parasitics`` check, with its
timing) met every scene: func setup 0.058 ns at the slow corner, hold
0.050 ns at the fast corner in each mode. The clock report on it:

.. code-block:: text

    clock_report: FAIL shift slow  shift_clk0 group 0    5495 pins, insertion 3.411-4.043 ns, skew 0.632 ns core 3.653-4.043 fabric 3.411-3.556
    clock_report: FAIL shift slow  shift_clk1 group 1    5487 pins, insertion 3.662-4.153 ns, skew 0.491 ns
    clock_report: FAIL shift slow  shift_clk2 group 2    5489 pins, insertion 3.692-4.149 ns, skew 0.457 ns
    clock_report: FAIL shift slow  shift_clk3 group 3    5488 pins, insertion 3.581-4.054 ns, skew 0.473 ns
    clock_report: FAIL shift slow  test_clk   domain        6 pins, insertion 3.458-3.870 ns, skew 0.412 ns
    clock_report: FAIL capture slow  test_clk   domain    21965 pins, insertion 3.411-4.153 ns, skew 0.742 ns
    clock_report: FAIL func slow  test_clk   domain        2 pins, insertion 3.554-3.554 ns, skew 0.000 ns

The joined wire runs 1,178 um, mostly on Metal3, with 258 fF: the last
repeater reaches the mux input at 0.821 ns with 0.347 ns of slew, and the
mux, at 0.345 ns, passes it at 1.166 ns, 0.072 ns earlier than in run
030. The round's session had put the core's registers under the test
clock at 3.237 to 3.809 ns, 0.344 ns earlier than the extraction of its
result, and padded the fabric to that mean, so that shift group 0's
earliest fabric register came 0.242 ns ahead of its earliest core
register and the group spread 0.632 ns. That is consistent with the
joined net keeping, until the first repair, the extracted parasitics of
the short piece whose name it took, on which the mux input was no node;
it was not shown by a probe.
The round's own figures after its repair equalled sign-off's in every
hold scene and in func setup (table below).

A first start of the fifth round, stopped
-----------------------------------------

The first start of the fifth round also gave the western half of the core
trunk a driver of its own: the root buffer ``core_trunk_root62461``
(``sg13g2_buf_16``) drives 439 fF, 642 um west and 657 um east, and both
clocks pass it. A copy beside it on the mux output was to drive the
western wire. A probe session on ``eco4`` with its extraction made the
same change on the placement estimate, at the slow corner in capture:

.. code-block:: text

    pin                                        before   after
    u_test_ctrl.u_core_mux.u_mux/X             1.166    1.218   (load 20 -> 38 fF, slew 0.106 -> 0.159 ns)
    core_trunk_east_repeater62465/A            1.461    1.521
    core_trunk_west_repeater62463/A            1.506    1.510
    u_test_ctrl.g_group[1].u_core_gate.u_gate  2.066    2.039
    u_test_ctrl.g_group[2].u_core_gate.u_gate  1.937    1.992

The second buffer input on the mux output costs 0.052 ns, which the
shorter wires do not win back on the estimate; the session of that start
read the same (core groups 2 and 3 later by 0.055 ns under the test
clock). It was stopped before its repair ended, and the split was dropped
from the flow.

The fifth round
---------------

The fifth round (``eco4`` to ``eco``) leaves the trunk as routed, takes
out the fourth round's fabric delay and pads the fabric again to the
core's mean under the test clock, now read on the routed trunk, and
brings the phase counter to that mean as well (``make final`` at
``edc989f``, 45 minutes on 12 threads, 35 of them in ``flow/eco.tcl``).
Its log:

.. code-block:: text

    clock_eco_remove: 1 cells taken out as clock_eco_fabric_*
    clock_balance: clock_eco_fabric round 3, 3.797 ns against 3.883 ns
    clock_balance: clock_eco_phase round 3, 3.864 ns against 3.883 ns
    clock_balance: test_clk core 0 u_gate            5310 pins, 3.653-4.043 ns, mean 3.831 ns
    clock_balance: test_clk core 1 u_gate            5487 pins, 3.662-4.153 ns, mean 3.901 ns
    clock_balance: test_clk core 2 u_gate            5489 pins, 3.692-4.149 ns, mean 3.940 ns
    clock_balance: test_clk core 3 u_gate            5488 pins, 3.581-4.054 ns, mean 3.860 ns
    clock_balance: test_clk fabric 0 u_gate           185 pins, 3.703-3.848 ns, mean 3.797 ns
    clock_balance: test_clk none                        2 pins, 3.864-3.864 ns, mean 3.864 ns
    repair_modes: setup pass 1 leaves 0.058 ns as the slow scene's worst setup slack on the extraction
    repair_modes: hold pass 1 leaves 0.050 ns as the worst hold slack of any scene on the extraction
    repair_modes: mending round 1 tried 0 delay cells, 0 endpoints refused for setup
    repair_modes: 1266 hold buffers, 0 of them new, 0.77% of cell area
    eco: 7 nets touched, 1 wires cleared
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

With no trunk cell changed, the session's core arrivals equal those of
``make clock-report`` on ``eco4``'s extraction to the picosecond. The
round took out one delay cell and added five (three to the fabric, two
to the phase counter) and no repair cell; the fabric stops 0.086 ns
short of its target, since ``flow/clock_procs.tcl`` adds no cell for a
request of 0.12 ns or less.

Each round's view against sign-off's
------------------------------------

Worst slack in ns (failing endpoints) after each round's repair, as the
round's session read it, beside sign-off's timing of the routed round on
its own extraction (the ``parasitics`` check's timing, for ``eco4`` in
``build/signoff/extract-eco4`` and for ``eco`` in ``build/signoff/views``;
run 030 gives the first three rounds):

.. list-table::
   :header-rows: 1

   * - Scene
     - Round 4, session
     - ``eco4``, sign-off
     - Round 5, session
     - ``eco``, sign-off
   * - func slow setup
     - 0.058
     - 0.058
     - 0.058
     - 0.058
   * - func slow hold
     - 0.158
     - 0.158
     - 0.158
     - 0.158
   * - func fast hold
     - 0.050
     - 0.050
     - 0.050
     - 0.050
   * - shift slow hold
     - 0.181
     - 0.181
     - 0.181
     - 0.181
   * - shift fast hold
     - 0.050
     - 0.050
     - 0.050
     - 0.050
   * - capture slow hold
     - 0.180
     - 0.180
     - 0.180
     - 0.180
   * - capture fast hold
     - 0.050
     - 0.050
     - 0.050
     - 0.050

Both rounds' views equal sign-off's in every figure of the table. In
setup of the test modes at the slow corner the fourth round read 6.229
ns (shift) and 5.263 ns (capture) against sign-off's 6.613 and 5.267 ns,
and the fifth 6.297 and 5.265 ns against 6.297 and 5.265 ns.

Hand-off views and the clock report
-----------------------------------

``make handoff`` (36 minutes, its own extraction in ``build/signoff/views``)
passed its read-back. The LEF equals run 030's; the three timing models
are new. The extraction's timing, in ns:

.. code-block:: text

    func     slow  setup  0.058   hold  0.158   g_dir[0].u_scheduler.credit[47] -> g_dir[0].u_scheduler.grant_class[3]
    func     typ   setup  2.112   hold  0.093
    func     fast  setup  3.162   hold  0.050
    shift    slow  setup  6.297   hold  0.181
    shift    typ   setup  7.442   hold  0.104
    shift    fast  setup  8.055   hold  0.050
    capture  slow  setup  5.265   hold  0.180
    capture  typ   setup  7.517   hold  0.104
    capture  fast  setup  8.844   hold  0.050

Run 030's setup miss, ``u_queue_mgr.u_link_table.valid[1]`` to
``g_dir[0].u_rx_lane.u_cell_list.head[4]``, is met: the fourth round's
setup repair (two buffers and six larger cells, on the two endpoints that
the extraction read again showed) met it, and the worst setup path of the
slow corner now ends in direction 0's scheduler.

``scripts/clock_report.tcl`` on that extraction:

.. code-block:: text

    clock_report: FAIL func slow  clk        domain    21776 pins, insertion 2.866-3.438 ns, skew 0.572 ns
    clock_report: FAIL func slow  test_clk   domain        2 pins, insertion 3.876-3.876 ns, skew 0.000 ns
    clock_report: PASS func fast  clk        domain    21776 pins, insertion 1.262-1.635 ns, skew 0.373 ns
    clock_report: FAIL shift slow  shift_clk0 group 0    5495 pins, insertion 3.653-4.043 ns, skew 0.390 ns core 3.653-4.043 fabric 3.723-3.868
    clock_report: FAIL shift slow  shift_clk1 group 1    5487 pins, insertion 3.662-4.153 ns, skew 0.491 ns
    clock_report: FAIL shift slow  shift_clk2 group 2    5489 pins, insertion 3.692-4.149 ns, skew 0.457 ns
    clock_report: FAIL shift slow  shift_clk3 group 3    5488 pins, insertion 3.581-4.054 ns, skew 0.473 ns
    clock_report: FAIL shift slow  test_clk   domain        6 pins, insertion 3.769-3.876 ns, skew 0.106 ns
    clock_report: PASS shift fast  shift_clk0 group 0    5495 pins, insertion 1.587-1.899 ns, skew 0.312 ns core 1.747-1.899 fabric 1.587-1.651
    clock_report: PASS shift fast  test_clk   domain        6 pins, insertion 1.595-1.765 ns, skew 0.169 ns
    clock_report: FAIL capture slow  test_clk   domain    21965 pins, insertion 3.581-4.153 ns, skew 0.572 ns
    clock_report: PASS capture fast  test_clk   domain    21965 pins, insertion 1.587-2.032 ns, skew 0.445 ns

Every skew in every mode meets 0.6 ns at both corners: the ``clk`` groups
(0.390 to 0.491 ns) and domain (0.572 ns) as in run 030, every shift
group (0.390 to 0.491 ns), and now the test clock's own domain (0.106 ns
in shift and 0.572 ns in capture at the slow corner, 0.169 and 0.445 ns at
the fast corner). Every FAIL line is insertion at the slow corner, against
3.0 ns: ``clk`` 3.438 ns, the shift groups 4.153 ns, and the phase
counter, which the test clock clocks alone in ``func``, 3.876 ns (2.628
ns in run 030, then within the limit).

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran as one command in a clean
clone of ``45d4725`` (``make restore-mtimes`` first; the build folder held
the layout and the hand-off views above, so ``make final`` and ``make
handoff`` found nothing to do). Its ``signoff run signoff/freesia_tm.toml
-j 8 --record`` took 84 minutes and ended in SIGNOFF PASS:

.. code-block:: text

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  bench        17 of 17 items passed, 64 s
    PASS  coverage     3 of 3 items passed, 280 s
    PASS  crossings    10 of 10 items passed, 451 s
    PASS  gatesim      24 of 24 items passed, 939 s
    PASS  mutants      2 of 2 items passed, 1711 s
    PASS  lvs          11 of 11 items passed, 2005 s
    PASS  electrical   28 of 28 items passed, 2740 s
    PASS  slack        57 of 57 items passed, 2750 s
    PASS  drc          3 of 3 items passed, 2841 s
    PASS  clocks       27 of 27 items passed, 4107 s
    PASS  routing      6 of 6 items passed, 4646 s
    PASS  ir           2 of 2 items passed, 5051 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS freesia_tm: 30 passed; not applicable: frozen, levels, faults, record

The other passing checks are ``lock``, ``design``, ``size``,
``structure``, ``equiv``, ``antenna``, ``placement``, ``grid``, ``rtl``,
``power``, ``macros``, ``parasitics``, ``corners``, ``exceptions``,
``constrained`` and ``sdc``. Its timing equals that of the hand-off's
extraction above in every figure that both give: func setup 0.058 ns at
the slow corner, hold 0.050 ns at the fast corner in each mode. The
``clocks`` items put the port registers at most 0.193 ns from ``clk``'s
mean in ``func`` (limit 0.5 ns), 0.206 ns from the shift clocks' (limit 3
ns) and 0.257 ns from the test clock's in capture (limit 0.75 ns).
Mutants: 28 of 30 caught (3 others proved equivalent), 18 of 20 in control
logic; coverage 98.9% of
lines and 98.2% of branches. The ``ir`` items give 11.5 mV (0.955%) on
VDD at ``core_group1_south1_level1_21`` and 11.3 mV (0.938%) on VSS at
160.1 mW. ``runs/signoff.csv`` is this run's record.

The same command then ran the project's own scripts on ``eco`` (26
minutes for ``make ir-shift``, 128 minutes in all) and exited with an
error, since the clock report fails on insertion:

.. code-block:: text

    ir-shift: PASS power (39.4 mW), PASS ir: 2.78 mV (0.232%) on VDD, 2.77 mV (0.230%) on VSS
    FOURSTATE 1489 cycles checked, 0 with an unknown control output
    FOURSTATE PASS                       (and FAIL, as expected, with unknown inputs)
    scan_chains: lengths 1370 to 1372, group counts 5485, 5483, 5485, 5484, 0 scan flops on no chain
    SCAN PASS: 16 chains
    hold_share: PASS in every mode (0.77%, 1266 hold cells, 41 of them hold_mend)
    utilisation: PASS 52.13% (134551 cells 2686691 um2, 16 macros 2748959 um2, core 10426918 um2), target 52.0% +- 1.0
    clock_report: FAIL in func slow, shift slow, capture slow

The clock report on sign-off's extraction gave the same lines as the one
on the hand-off's extraction above. The chain description equals
``doc/scan_chains.rst``.

Against run 027's figures
-------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Run 027
     - Run 030
     - Run 031
   * - Functional hold, every corner
     - met
     - met (0.050 ns fast, 0.093 ns typical)
     - met (0.050 ns fast, 0.093 ns typical)
   * - Shift hold
     - -0.131 ns fast, -0.143 ns slow, from ``rx3_error``
     - met (0.050 ns fast, 0.181 ns slow)
     - met (0.050 ns fast, 0.181 ns slow)
   * - Input and output budgets kept by the block in ``func``
     - every one
     - every one
     - every one
   * - Skew, ``clk`` groups and domain, slow
     - 0.400 to 0.465 ns, domain 0.481 ns
     - 0.390 to 0.491 ns, domain 0.572 ns
     - 0.390 to 0.491 ns, domain 0.572 ns
   * - Skew, shift groups, slow
     - 0.400 to 0.465 ns
     - 0.390 to 0.491 ns
     - 0.390 to 0.491 ns
   * - Functional setup, slow
     - -0.350 ns
     - -0.004 ns (1 endpoint)
     - met (0.058 ns)
   * - Insertion, ``clk``, slow
     - 3.521 ns
     - 3.438 ns
     - 3.438 ns
   * - Insertion, shift groups, slow
     - 4.116 ns
     - 4.225 ns
     - 4.153 ns
   * - The test clock's own domain in capture, slow
     - 1.452 ns
     - 1.597 ns
     - 0.572 ns (met)

Every target that run 027 met is met, and functional setup and the test
clock's domain now meet theirs. One figure stays worse than run 027's:
the shift groups' insertion, 4.153 against 4.116 ns at the slow corner.
The fourth round shortened the test clock's path to the core mux by 0.072
ns; the last trunk wire, now one piece of 1,178 um, brings 0.347 ns of
slew to the mux input, and a second driver on the core trunk, the next
step tried, cost more at the mux than it gained. The phase counter's
insertion in ``func``, 3.876 ns at the slow corner, is over the 3.0 ns
limit where run 030's 2.628 ns was under it; it is the price of putting
the counter inside the test clock's window.

Pictures and rebuild
--------------------

``runs/final.png``, ``runs/routed.png``, ``runs/clock_tree.png`` and
``runs/ir.png`` are drawn from ``eco`` by the commands of ``make
pictures`` (the IR map from the sign-off run above). ``make final`` at
``edc989f`` or later rebuilds all six variants from the committed files.
The build folder of this run held ``base``, ``eco1`` and ``eco2`` from
run 029 and the third round's ``eco`` from run 030, renamed ``eco3``;
that round's extraction in ``build/signoff/extract-eco3`` was a copy of
``make handoff``'s extraction of it, and the fourth round's in
``build/signoff/extract-eco4`` likewise, so ``make final`` ran neither
extraction. The commits since run 030 leave the flow and the first three
rounds as they were: the new steps run only under the fourth and fifth
rounds' settings. This was read from the diffs, not shown by a rebuild.
