Sign-off of the third routed pass
=================================

The build cache was empty again, so ``make final`` rebuilt the layout of
runs/019 from an empty build folder (commit ``d571781``, the flow of
``10a1c7a``, frozen RTL ``0af782e``, 12 threads). It took 95 minutes to the
GDS and gave runs/019's figures to the cell: 560 hold buffers after the
tree, zero detailed-routing violations, no antenna violation, and

.. code-block:: text

    utilisation: PASS 51.56% (133864 cells 2627516 um2, 16 macros 2748959 um2, core 10426918 um2), target 52.0% +- 1.0
    hold_share: PASS func 1.10% (1762 hold buffers, 28773 of 2627516 um2), 1.09% on paths timed for hold in this mode (1759 buffers)
    hold_share: PASS in every mode

So this record is the sign-off of runs/019's layout. ``signoff`` then ran on
it in groups, each with its own ``--out`` folder, while ``make eco``
repaired it (below).

Sign-off on the flow's layout
-----------------------------

``--only timing,layout`` on 6 jobs (``build/signoff/freesia_tm``, 74
minutes):

.. code-block:: text

    PASS  placement (3 of 3), antenna (1 of 1), power (5 of 5), grid (7 of 7), routing (6 of 6),
          macros (11 of 11), parasitics (3 of 3), corners (15 of 15), exceptions, constrained (26 of 26),
          sdc (31 of 31), ir (2 of 2)
    OPEN  electrical   13 of 28 items passed
    OPEN  slack        44 of 57 items passed
    OPEN  clocks       19 of 27 items passed

.. list-table:: Worst slack by scene, flow's layout (ns, failing endpoints in brackets)
   :header-rows: 1

   * - Mode
     - Slow setup
     - Slow hold
     - Typical hold
     - Fast hold
   * - func
     - -2.935 (1622)
     - -0.052 (1)
     - -0.158 (55)
     - -0.269 (245)
   * - shift
     - met (+6.765)
     - -1.294 (467)
     - -1.222 (543)
     - -1.100 (699)
   * - capture
     - met (+8.125)
     - -1.097 (48); output -0.687 (35)
     - -0.907 (112); output -0.653 (35)
     - -0.803 (301); output -0.582 (35)

Setup is met at the typical and fast corners in every mode. The 1,622
functional setup misses at the slow corner run between the queue manager,
the receive lanes and the banks: the free list to the beat buffers'
``meta`` (164), the beat buffers' ``bank_req`` to the queue manager (164)
and to the banks' write data (131), the initialiser's ``init_req`` to the
banks (128), and clock-gate enables fed from the same registers. The worst,
-2.935 ns, is ``u_regs.diag_valid[1]`` to a clock-gate copy's ``GATE``.

Electrical: 228 slew misses at the slow corner (worst 5.665 ns against
2.507 ns on a clock gate's ``SCE``, a scan-enable net) and 128 capacitance
misses (worst 514.3 fF against 300 fF); 30 and 70 at the typical corner, 35
capacitance misses at the fast one.

Clocks: port-register skew 0.727 ns against 0.5 ns for ``clk`` in func at
the slow corner (8 of 612 registers, ``g_dir[1].u_scheduler.change_seen``
the latest) and 0.602 ns at the typical one; 1.456 ns against 0.75 ns for
the test clock in capture at the slow corner (84 of 723,
``u_ahb_slave.state[3]`` the earliest); clock-pin slew 174.7 ps against
150 ps at the typical corner on 94 of 21,935 pins.

Power and IR for the traffic workload, typical corner: 160.6 mW, drop
1.535% on VDD and 1.487% on VSS against 1.6% (the 2% bar at 1.25 times the
power). ``make ir-shift`` (``build/signoff/shift``, 2 jobs): 38.96 mW, drop
0.369% on VDD and 0.366% on VSS. The traffic workload is the worse one.

The decks ran beside it on 3 jobs (``build/signoff/decks``), and at 20:07
the kernel stopped signoff's own process for want of memory once the ECO
session had loaded (15 GB); they gave no verdict on this layout. They
run again on the ECO's layout, below.

Clock trees on the extracted parasitics
---------------------------------------

``make clock-report`` on this layout and sign-off's parasitics:

.. code-block:: text

    clock_report: FAIL func slow  clk        group 0    5307 pins, insertion 2.775-4.272 ns, skew 1.497 ns
    clock_report: FAIL func slow  clk        group 1    5518 pins, insertion 3.105-4.231 ns, skew 1.126 ns
    clock_report: FAIL func slow  clk        group 2    5451 pins, insertion 2.738-3.634 ns, skew 0.896 ns
    clock_report: FAIL func slow  clk        group 3    5485 pins, insertion 2.608-3.106 ns, skew 0.498 ns
    clock_report: PASS func slow  hclk       group 0     184 pins, insertion 1.066-1.234 ns, skew 0.168 ns
    clock_report: FAIL func fast  clk        group 0    5307 pins, insertion 1.293-2.314 ns, skew 1.022 ns
    clock_report: FAIL func fast  clk        group 1    5518 pins, insertion 1.463-2.143 ns, skew 0.680 ns
    clock_report: PASS func fast  clk        group 2    5451 pins, insertion 1.231-1.789 ns, skew 0.558 ns
    clock_report: PASS func fast  clk        group 3    5485 pins, insertion 1.169-1.389 ns, skew 0.220 ns
    clock_report: FAIL shift slow  shift_clk0 group 0    5491 pins, insertion 2.625-5.291 ns, skew 2.666 ns core 3.794-5.291 fabric 2.625-2.793
    clock_report: FAIL capture slow  test_clk   domain    21951 pins, insertion 2.625-5.291 ns, skew 2.666 ns

The flow's estimate after the tree read group 0 at 2.058 to 2.670 ns
(runs/019), so the extracted tree is up to 1.6 ns later than the tree the
flow balanced. Capping the third level at 900 um did not close it.

The latest registers of group 0 (``g_dir[0].u_scheduler.deq_class``) hang
from ``core_group0_level4_1``, whose net reaches seven level-3 buffers,
one of them 1.76 mm away at (3899, 760 um); that one's cluster is a chain
of three single-load buffers, each placed on its only load, so the whole
1.76 mm runs unbuffered. The net's routed length is 5.9 mm (Metal5 2.9 mm,
Metal4 2.0 mm, Metal3 0.5 mm, Metal2 0.5 mm, read from ``6_final.def``).

.. code-block:: text

                                           estimate   extracted
    core_group0_level4_1_net wire load       0.52 pF     1.27 pF
    wire delay to core_group0_level3_13      0.130 ns    1.115 ns
    slew at core_group0_level3_13/A          0.363 ns    2.326 ns

Over the 214 tree nets of levels 2 to 4 and the group roots, the extracted
wire capacitance is 1.54 times the flow's estimate, and 2.46 times on the
largest net: the estimate (``set_wire_rc -clock`` on Metal4 and Metal5)
neither sees the router's detours nor the coupling to signal wires. Every
level-4 net of the core groups spans 0.84 to 1.92 mm from its buffer to its
farthest load, with six or seven loads.

The GDS is the one to improve on, not to balance by hand: the trees are
built before the router, so the next step is a tree whose upper nets are
short enough for the estimate to hold. A trial is below.

The ECO on this layout
----------------------

``make eco`` (``ECO_FROM=base``, ``ECO_VARIANT=eco``, 6 threads; the
changes of ``1737e8c``: test-mode port budgets on sign-off's parasitics,
0.5 ns of setup kept by the hold repair) read sign-off's parasitics at
20:00 and wrote the filled database at 21:10. Its session's figures after
its setup repair (``before``) and after its hold repair (``after``):

.. code-block:: text

    repair_modes: before func    slow setup  -0.971 ns (TNS  -227.196,   770 ends)  hold  -0.052 ns (TNS    -0.052,     1 ends)
    repair_modes: before func    fast setup   3.040 ns (TNS     0.000,     0 ends)  hold  -0.270 ns (TNS   -17.166,   246 ends)
    repair_modes: before shift   slow setup   6.075 ns (TNS     0.000,     0 ends)  hold  -2.208 ns (TNS  -369.022,   503 ends)
    repair_modes: before shift   fast setup   8.289 ns (TNS     0.000,     0 ends)  hold  -2.378 ns (TNS -1249.865,   859 ends)
    repair_modes: before capture slow setup   8.123 ns (TNS     0.000,     0 ends)  hold  -1.097 ns (TNS   -43.737,    83 ends)
    repair_modes: before capture fast setup   9.770 ns (TNS     0.000,     0 ends)  hold  -0.803 ns (TNS   -65.181,   333 ends)
    repair_modes: after  func    slow setup  -0.971 ns (TNS  -252.936,   822 ends)  hold   0.115 ns (TNS     0.000,     0 ends)
    repair_modes: after  func    fast setup   2.761 ns (TNS     0.000,     0 ends)  hold  -0.131 ns (TNS    -0.217,     2 ends)
    repair_modes: after  shift   slow setup   2.049 ns (TNS     0.000,     0 ends)  hold  -0.596 ns (TNS    -4.640,    13 ends)
    repair_modes: after  shift   fast setup   7.240 ns (TNS     0.000,     0 ends)  hold  -1.704 ns (TNS  -534.669,   670 ends)
    repair_modes: after  capture slow setup   4.081 ns (TNS     0.000,     0 ends)  hold   0.165 ns (TNS     0.000,     0 ends)
    repair_modes: after  capture fast setup   8.634 ns (TNS     0.000,     0 ends)  hold  -0.131 ns (TNS    -0.539,     9 ends)

The session reads the new hold cells without wire parasitics, and its
test-mode budgets on the extracted ones. It added 2,155 hold buffers
(3,917 in all, 2.40% of cell area), 103 buffers and 29 resized cells for
slew, fanout and capacitance; 133,805 cells stayed locked and 2,333 moved;
3,740 nets were touched and 1,482 wires cleared. Detailed routing ended at
zero violations; the three antenna rounds found 89, 2 and 1 nets and left
one. The flow's report and GDS followed.

Sign-off on the ECO's layout
----------------------------

``signoff`` ran on the variant with ``-D variant=eco`` in three groups
from 21:12: ``--only timing,layout`` on 6 jobs (``build/signoff/eco``),
``--only decks`` on 4 (``build/signoff/eco-decks``, 49 minutes) and
``--only logic,gatesim`` on 3 (``build/signoff/eco-logic``, 16 minutes).

.. code-block:: text

    PASS  size (2 of 2), structure (7 of 7), crossings (10 of 10), equiv (6 of 6), gatesim (20 of 20), rtl (7 of 7)
    PASS  lvs          11 of 11 items passed; compared 1387420 instances, 136304 nets and 491 ports
    PASS  drc          3 of 3 items passed; 590 KLayout rules (the kit's extra rules and density not run)
    PASS  power (5 of 5), placement (3 of 3), grid (7 of 7), macros (11 of 11), parasitics (3 of 3), corners (15 of 15)
    FAIL  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: net62914 on Metal4 at _352190__copy22/SCE (ratio 285.97, at most 200.00)
    OPEN  electrical   10 of 28 items passed
    OPEN  slack        52 of 57 items passed

.. list-table:: Worst slack by scene (ns, failing endpoints in brackets), flow's layout and after the ECO
   :header-rows: 1

   * - Scene
     - Setup, flow
     - Setup, ECO
     - Hold, flow
     - Hold, ECO
   * - func, slow
     - -2.935 (1622)
     - -1.990 (1231)
     - -0.052 (1)
     - +0.116
   * - func, typical
     - +1.920
     - +1.389
     - -0.158 (55)
     - +0.013
   * - func, fast
     - +3.039
     - +2.739
     - -0.269 (245)
     - -0.185 (2)
   * - shift, slow
     - +6.765
     - +0.091
     - -1.294 (467)
     - +0.166
   * - shift, typical
     - +7.970
     - +4.015
     - -1.222 (543)
     - -0.184 (4)
   * - shift, fast
     - +8.375
     - +5.976
     - -1.100 (699)
     - -0.401 (41)
   * - capture, slow
     - +8.125
     - +0.958
     - -1.097 (48); output -0.687 (35)
     - +0.165; output +0.638
   * - capture, typical
     - +9.131
     - +5.171
     - -0.907 (112); output -0.653 (35)
     - +0.013; output +0.327
   * - capture, fast
     - +9.773
     - +7.371
     - -0.803 (301); output -0.582 (35)
     - -0.185 (9); output +0.132

Each cell is the worst of the scene's register checks of that kind; latch
and output setup are met everywhere. The ECO met hold at the slow corner
in every mode and capture's output hold everywhere. What is left of hold
is of two kinds: the shift-mode inputs ``tx1_ready``, ``tx0_ready`` and
``mod1_profile`` to clock-gate enables and registers (41 endpoints at the
fast corner), where the 0.5 ns of setup that the hold repair keeps stopped
it, and two endpoints of receive lane 2's beat buffer (``meta[36]`` to
``bank_req[20]``) at the fast corner.

Functional setup at the slow corner improved from -2.935 to -1.990 ns, and
from 1,622 to 1,231 endpoints. The misses run from the receive lanes'
``bank_req`` to the banks' write data (213) and to the queue manager (166
and 67 into the link table), from the free list and link table, and 108
start at input ports. The clock skew above (up to 1.5 ns within a group
on the extracted trees) enters every path whose launch and capture
registers sit on different branches; how much of the 1.99 ns it accounts
for was not measured. The ECO's setup repair resizes only. runs/018's ECO, on the layout of runs/014, ended at
-1.504 ns (690 endpoints) on setup and -0.054 ns on hold; that database
was built by an older flow and no longer exists, so it cannot be the
layout of record.

Electrical: 27 slew and 87 capacitance misses at the slow corner (worst
3.819 ns against 2.507 ns, and 439.4 fF against 300 fF on a hold buffer),
2 and 30 at the typical corner (bank 5's SRAM address pin ``A_ADDR[9]``
at 1.013 ns against the SRAM's own 0.476 ns), 2 and 7 at the fast corner;
228 and 128 at the slow corner before the ECO.

Own scripts on the variant's database:

.. code-block:: text

    utilisation: PASS 51.92% (136303 cells 2664612 um2, 16 macros 2748959 um2, core 10426918 um2), target 52.0% +- 1.0
    hold_share: PASS func 2.40% (3917 hold buffers, 63963 of 2664612 um2), 2.21% on paths timed for hold in this mode (3610 buffers)
    hold_share: PASS shift 2.40% (3917 hold buffers, 63963 of 2664612 um2), 1.99% on paths timed for hold in this mode (3254 buffers)
    hold_share: PASS capture 2.40% (3917 hold buffers, 63963 of 2664612 um2), 1.99% on paths timed for hold in this mode (3254 buffers)
    scan_chains: lengths 1361 to 1379, group counts 5481, 5516, 5447, 5481, 0 scan flops on no chain
    scan_chains: PASS
    SCAN PASS: 16 chains

``doc/scan_chains.rst`` is the chain description that
``scripts/scan_chains.tcl`` wrote from this variant (four lockup latches),
and the shift simulation (``tests/scan/run.sh``, flush and random pattern)
passes on every chain of the variant's final netlist. The same scripts pass
on the flow's layout before the ECO.

The rest of the timing and layout group on the variant, at 77 minutes:

.. code-block:: text

    PASS  ir           2 of 2 items passed; drop 1.542% on VDD and 1.494% on VSS (at most 1.6), 161.6 mW
    PASS  routing (6 of 6), exceptions (3 of 3), constrained (26 of 26), sdc (31 of 31)
    OPEN  clocks       19 of 27 items passed
            fail port_skew/func/slow_1p08V_125C/clk: 0.72405 ns (at most 0.5), g_dir[1].u_scheduler.change_seen at 3.72, mean 2.996; 8 of 612 port registers over
            fail port_skew/capture/slow_1p08V_125C/test_clk: 1.4568 ns (at most 0.75), u_ahb_slave.state[3] at 2.492, mean 3.949; 84 of 723 port registers over
            fail slew/func/typ_1p20V_25C: 174.66 ps (at most 150), u_queue_mgr.u_link_table.check[307]/CLK; 94 of 21935 pins over
    SIGNOFF FAIL freesia_tm (not signed off): 11 passed; failed: antenna; open: slack, clocks, electrical

The shift workload on the variant (``signoff run signoff/freesia_tm_shift.toml
-D variant=eco --only power,ir``, ``build/signoff/eco-shift``, 2 jobs, 25
minutes): 39.14 mW, drop 0.371% on VDD and 0.367% on VSS. The traffic
workload stays the worse one.

``make clock-report`` on the variant's own parasitics reads the trees as
on the flow's layout, within 0.03 ns: ``clk`` group 0 2.777 to 4.280 ns
(skew 1.504 ns), group 1 1.106 ns, group 2 0.899 ns, group 3 0.497 ns at
the slow corner, 1.025 ns for group 0 at the fast corner, ``hclk``
0.170 ns, and shift group 0 2.671 ns at the slow corner.

The layout of record
--------------------

The ECO variant of this layout is now the layout of record: the database
that the committed flow rebuilds, utilisation inside the band, DRC and LVS
clean, every logic check passing, hold met at the slow corner and within
0.401 ns elsewhere. Its functional setup (-1.990 ns) is worse than that of
runs/018's variant (-1.504 ns), which an older flow built and which no
longer exists. ``signoff/pending`` and the README give its figures, and
``runs/final.png`` and ``runs/routed.png`` are drawn from it by the
commands of ``make pictures``.

A second round, started
-----------------------

``make eco ECO_FROM=eco ECO_VARIANT=eco2 SIGNOFF_PARASITICS=build/signoff/eco/parasitics``
started at 22:33 on 10 threads, on the variant's own parasitics. When this
was written it had repaired and was routing: 190 new hold buffers (4,107
in all, 2.51% of cell area), 235 cells free to move and 471 nets touched.
Its session's figures:

.. code-block:: text

    repair_modes: before func    slow setup  -0.782 ns (TNS  -209.964,   830 ends)  hold   0.116 ns (TNS     0.000,     0 ends)
    repair_modes: before shift   slow setup  -1.065 ns (TNS    -4.122,     7 ends)  hold  -0.539 ns (TNS    -4.071,    10 ends)
    repair_modes: before shift   fast setup   5.976 ns (TNS     0.000,     0 ends)  hold  -1.678 ns (TNS  -481.404,   667 ends)
    repair_modes: after  func    slow setup  -1.060 ns (TNS  -220.657,   861 ends)  hold   0.116 ns (TNS     0.000,     0 ends)
    repair_modes: after  func    fast setup   2.636 ns (TNS     0.000,     0 ends)  hold  -0.091 ns (TNS    -0.091,     1 ends)
    repair_modes: after  shift   fast setup   5.976 ns (TNS     0.000,     0 ends)  hold  -1.542 ns (TNS  -436.645,   616 ends)

Two things show in them. The session's shift view is not sign-off's even
on the extracted parasitics: it reads shift hold at -1.678 ns on 667
endpoints at the fast corner and shift setup at -1.065 ns at the slow
one, where sign-off read -0.401 ns on 41 and +0.091 ns on the same
layout, so its test-mode port budgets still resolve differently. And the
hold repair cost functional setup 0.28 ns (-0.782 to -1.060 ns) although
it keeps 0.5 ns of setup. A likely cause, not checked, is that a hold
buffer also loads the net that it splits, so that the paths through the
net's other loads lose time. Both were traced afterwards (Timing view of the ECO session): the session
mixed the slow corner's generated-clock latency into the fast one, and the
hold buffers for those phantom misses cost the setup.

The round's database was signed off later with ``-D variant=eco2 --only
timing,layout`` (78 minutes on 6 jobs): functional setup -1.730 ns at the
slow corner (1,191 endpoints), hold -0.091 ns at the fast corner in func
and capture (1 endpoint each) and -0.269 ns in shift (16, from
``mod1_profile[0]``), no antenna violation, IR passing; ``clocks`` and
``electrical`` as on the first round (23 slew and 83 capacitance misses at
the slow corner). Decks and logic were not run on it.

What was not run
----------------

- Decks and logic on the second ECO round (above).
- The decks on the flow's layout (stopped for memory, above).
- A one-piece ``signoff run --record``.
- The tree trial beyond global routing, and a calibrated clock-wire
  estimate.

A trial of the upper tree levels
--------------------------------

``flow/cts.tcl`` takes two settings that the flow does not set, so that its
trees are unchanged: ``CTS_TOP_LOADS`` caps the clusters above the levels
of ``CTS_LEVEL_SPANS`` (eight where unset, as before), and
``CTS_SPREAD_CHAINS = 1`` moves each single-load tree buffer to the middle
of its driver and its load, so that a chain repeats its wire instead of
sitting on its last load. A trial ran the tree stage alone from this
layout's ``3_place.odb`` with ``CTS_TOP_LOADS = 4`` and
``CTS_SPREAD_CHAINS = 1`` (3 threads, 13 minutes, in a build folder of its
own), and ``scripts/clock_groute.tcl`` routed each tree database globally
(``flow/fastroute.tcl``, clock nets on Metal4 and Metal5) and timed the
``clk`` groups on the router's parasitics at the slow corner:

.. code-block:: text

    # the trial tree, from a copy of the flow's results up to 3_place in a build folder of its own
    CTS_TOP_LOADS=4 CTS_SPREAD_CHAINS=1 make -C $FLOW_HOME -f $FLOW_HOME/Makefile \
        DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=TRIAL/flow NUM_CORES=3 do-cts
    CLOCK_GROUTE_ODB=TRIAL/flow/results/ihp-sg13g2/freesia_tm/base/4_cts.odb \
        openroad -exit -no_init -threads 3 scripts/clock_groute.tcl

The trial ran with an earlier form of ``spread_chains`` that spread every
chain without the switch; the code is otherwise the committed one. Both
global-route columns below came first from a scratch copy of the
measurement; the committed script, run again on the flow's ``4_cts.odb``,
gave the same figures to the picosecond, and so did its run on the
trial's database.

.. list-table:: ``clk`` skew by core group, slow corner (ns)
   :header-rows: 1

   * - Group
     - Flow, extracted (sign-off)
     - Flow, global route
     - Trial, global route
   * - 0
     - 1.497
     - 0.986
     - 0.693
   * - 1
     - 1.126
     - 0.714
     - 0.867
   * - 2
     - 0.896
     - 0.535
     - 0.538
   * - 3
     - 0.498
     - 0.414
     - 0.427

The router's parasitics rank the groups as the extraction does but read
about two thirds of its skew. The trial shortens group 0's long branch and
leaves group 1 worse: its latest register there (a receive lane's
``bank_req``) is reached through four tree levels whose wires add 0.14 to
0.16 ns each, and a clock-gate copy, against the earliest's shorter
branches. The trial is not a fix on its own. The balance step after the
tree (``flow/clock_balance.tcl``) pads the branches on the placement
estimate, which reads the tree wires at two thirds of their extracted
load, so a tree balanced on it stays unbalanced after routing. The next
tree run needs both the shorter upper nets and an estimate that
``flow/clock_wires.tcl`` calibrates to the extracted load, and has to be
judged on sign-off's parasitics after routing; neither has run.

