Scheduler repair and scan-enable timing
=======================================

This run repairs three faults of the scheduler in the RTL, times
``scan_en`` in capture, makes the hold-share script count every hold cell,
and starts the layout of the repaired RTL. The flow, ``base`` and the first
ECO round ``eco1`` ran from a clean clone of ``77894fe`` in /work/rel, on 12
threads, with an empty build folder. The second ECO round, the hand-off
views and ``make signoff --record`` did not run, so this layout is not the
layout of record, which stays runs/027 (RTL of ``0af782e``).

Faults and repairs
------------------

- Strict priority (``ftm_scheduler``, ``ftm_queue_mgr``). The queue manager
  published a queue as ready only with a known head. After a dequeue from a
  queue that held more packets, the head stayed unknown until the transmit
  lane returned the next-packet field, and the scheduler granted the next
  class down meanwhile, so each backlogged class alternated with the one
  below it. The queue manager now also publishes ``q_nonempty``, and a
  class is eligible only when no class above it has a packet and credit of
  zero or more.
- Credits during the initialisation pass (``ftm_scheduler``). A rate-table
  write or a strobe during the pass started an update with the profile
  still at its reset value, so credits filled from profile 0's rate before
  the pass ended. Events now start an update only after the pass, and the
  update as the pass ends loads every rate.
- Strobe trains (``ftm_scheduler``). Every event set the update back to
  class 0, so events less than ``NUM_CLASSES`` cycles apart kept the upper
  classes at their old rate. The update now keeps stepping round the
  classes and each event restarts a count of ``NUM_CLASSES`` cycles.
- ``scan_en`` (``constraints/freesia_tm_capture.sdc`` and its integration
  copy). Every mode held ``scan_en`` by case analysis, so no path from it
  was timed. Capture now leaves it free with the scan ports' input delay
  (12.5 ns maximum, 0 minimum, on ``test_clk``).
- Hold share (``scripts/hold_share.tcl``). The script counted only
  ``hold`` and a number, not the ``hold_mend`` cells of the ECO's mend
  step. It now counts both, and ``make hold-share-cases`` shows it failing
  on two small databases over the bar, one with ``hold_mend`` cells alone.
- ``flow/Makefile``: ``HOLD_KEEP_INPUTS=1`` by default (runs/027's cause of
  the shift hold miss on ``rx3_error``).

Bench
-----

The bench runs ``strict`` and ``shapers`` were written from the
interface and the specification. On the RTL of ``9dedb7e`` (``rtl/`` only,
in a scratch worktree) ``make bench`` gave ``FAIL bench 15 of 17``, and on
``e4eead4`` ``PASS bench 17 of 17``. ``make classes`` runs every bench run
with the design at eight classes and fails on the old RTL in the same two
runs.

.. code-block:: text

    old RTL, strict:  tx 0 sent packet a000000d of class 1 as packet 5 while 4 packets of class 0,
                      queued before the release, were waiting (classes in the order sent: 33301010101012323222)
    new RTL, strict:  order 33300000111112222233; at eight classes 7770000011111222223333344444555556666677
    old RTL, strict load (6,000 cycles): class 0 sent 16064 of 19296 bytes offered, 32 packets lost (DROP_LIMIT 148)
    new RTL:          199 of 199 class-0 packets sent
    old RTL, shapers: tx 0 started 5 of 5 class-0 packets in the 600 cycles after the pass, expected 1
    old RTL, shapers: class 3 sent no packet within 64 cycles of the first strobe to an open profile (0 packets in 3000 cycles)
    new RTL, shapers: one packet per direction after the pass; 186 packets in the strobe train, gaps at most 16 cycles

The case with strobes beside a CAPACITY write passes on the old RTL as
well. ``make mutants`` on ``603b0cb`` passes with 28 of 30 over all
modules and 18 of 20 in control logic (27 and 18 by the design's own bench
alone). One survivor lies in a scheduler: ``deq_valid`` without its reset.
It differs only until the first clock edge of a core reset, and every
reader of ``deq_valid`` is reset, so no port shows it; this was read from
the RTL, not proved. The other survivors lie in the link table and a bank,
outside the repaired logic, and no mutant was drawn in ``q_nonempty``.
``make coverage``: 98.92% of lines and 98.19%
of branches. The transmit lane's unit bench had not compiled since the
scheduler took its tables in, and its rate check expected saturation
where the specification keeps the low 16 bits; both are mended and every
unit bench passes.

``make rates`` (new) measured the receive input rate and the enqueue
delays on the whole design: 94.4% at 65 to 68 bytes is the lowest, and a
lane offers its enqueue 7 to 19 cycles after its eop word.

Layout
------

Synthesis gave 200,304 cells (104,490 buffers), 95,796 logic cells
besides buffers, ties and macros, 656 synthesis clock gates and 1.797 mm2
of logic, so the floorplan kept the 6,125 x 1,750 um die. The flow took
117 minutes: 4,362 scan-enable buffers on five levels, one diode at global
routing and zero violations after detailed routing.

``scan_en`` in capture on ``base``, timed with the flow's extraction
(scratch script outside the repository, 2 threads):

.. code-block:: text

    slow max  sdfrbpq_1/SCE 21884 endpoints, worst  5.867 ns   slgcp_1/SCE 6509, worst  5.937 ns   lgcp_1/GATE 6, worst 5.653 ns
    slow min  sdfrbpq_1/SCE 21884 endpoints, worst  1.207 ns   slgcp_1/SCE 6509, worst  1.405 ns   lgcp_1/GATE 6, worst 3.476 ns
    fast max  sdfrbpq_1/SCE 21884 endpoints, worst  9.079 ns   slgcp_1/SCE 6509, worst  9.104 ns   lgcp_1/GATE 6, worst 8.775 ns
    fast min  sdfrbpq_1/SCE 21884 endpoints, worst  0.398 ns   slgcp_1/SCE 6509, worst  0.468 ns   lgcp_1/GATE 6, worst 1.466 ns

On ``base``'s extraction ``func`` setup read -2.031 ns at the slow corner
on 913 endpoints. The worst path, ``u_init.init_req[605]`` to
``u_scrubber.request_valid[2]``, runs through a ``sg13g2_nor4_1`` that
drives 88 fF at 2.3 ns of slew and a ``sg13g2_nand2_1`` at 163 fF and
1.9 ns, which the placement's electrical repair left. The new
eligibility logic shows as ``u_scheduler.credit`` to ``grant_class`` at
-0.980 ns (7 endpoints). The first ECO round (64 minutes) took the worst
of this before its setup repair:

.. code-block:: text

    clock_eco: 84 gate copies given a driver
    eco_electrical: 94 buffers added (93 at drivers), 0 pins left as they are
    repair_modes: before func    slow setup  -0.839 ns (TNS   -50.140,   210 ends)  hold  -0.142 ns (TNS    -0.307,     6 ends)
    repair_modes: 282 input nets kept out of the hold repair
    repair_modes: after  func    slow setup  -0.839 ns (TNS   -60.397,   243 ends)  hold   0.147 ns (TNS     0.000,     0 ends)
    repair_modes: after  shift   fast setup   8.111 ns (TNS     0.000,     0 ends)  hold   0.050 ns (TNS     0.000,     0 ends)
    repair_modes: after  capture fast setup   8.865 ns (TNS     0.000,     0 ends)  hold   0.050 ns (TNS     0.000,     0 ends)
    repair_modes: 1093 hold buffers, 571 of them new, 0.67% of cell area
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Sign-off of the first round
---------------------------

One ``signoff run signoff/freesia_tm.toml -D variant=eco1 --out
build/signoff/extract-eco1 -j 8`` on the checkout of ``77894fe`` judged
``eco1`` in place of the plain extraction that ``make final`` runs before
the second round. It took 116 minutes and ended in SIGNOFF FAIL
(26 passed; failed: crossings, rebuilt, record; open: slack, electrical). Its bench, mutant and coverage
checks ran the bench of ``77894fe``, before the runs ``strict`` and
``shapers``.

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    7 of 7 items passed, 72 s
    PASS  bench        15 of 15 items passed, 95 s
    PASS  equiv        6 of 6 items passed, 275 s
    PASS  coverage     3 of 3 items passed, 315 s
    PASS  antenna      1 of 1 items passed, 352 s
    FAIL  crossings    9 of 10 items passed, 355 s
    PASS  gatesim      20 of 20 items passed, 948 s
    PASS  grid         7 of 7 items passed, 1486 s
    PASS  mutants      2 of 2 items passed, 1497 s
    PASS  rtl          7 of 7 items passed, 2080 s
    PASS  lvs          11 of 11 items passed, 2739 s
    PASS  placement    3 of 3 items passed, 2751 s
    PASS  macros       11 of 11 items passed, 3075 s
    PASS  drc          3 of 3 items passed, 3923 s
    PASS  power        5 of 5 items passed, 3951 s
    PASS  parasitics   3 of 3 items passed, 4182 s
    OPEN  electrical   16 of 28 items passed, 4184 s
    PASS  corners      15 of 15 items passed, 4212 s
    OPEN  slack        54 of 57 items passed, 4213 s

Sign-off's timing by scene, from its ``sta.tsv`` files (worst slack in ns,
failing endpoints):

.. code-block:: text

    func     slow  setup -1.247 (264 of 72,635, TNS -83.2)  u_init.init_req[605] -> u_scrubber.request_valid[2]
    func     slow  hold   0.059                             fast: hold -0.033 (2 of 51,147)  g_bank[4] data_wdata[4] -> A_DIN[4]
    func     typ   setup  1.661                             hold  0.008
    shift    slow  setup  5.902                             hold  0.111
    shift    fast  setup  8.098                             hold -0.091 (21 of 50,601)  rx3_data[14] -> g_dir[3].u_rx_lane.held[58]
    capture  slow  setup  5.164                             hold  0.111
    capture  fast  setup  8.863                             hold  0.015
    scan_en  capture, 28,452 endpoints: setup 5.164 slow, 7.507 typical, 8.863 fast (u_test_ctrl.g_group[3].u_core_gate GATE);
             hold 1.337 slow, 0.776 typical, 0.466 fast (SCE pins)

``electrical`` misses 10 capacitance limits at the slow corner (worst
``fanout62680/X`` 383.8 fF against 300, a fanout buffer of the round) and 2
slew limits (``g_bank[1].u_bank.issue_tag[1]`` 2.546 ns against 2.507).

The ECO session read func setup -0.839 ns where sign-off reads -1.247 ns,
and it met shift hold on the inputs where sign-off finds 21 endpoints
behind ``rx3_data`` at -0.091 ns. With ``HOLD_KEEP_INPUTS=1`` the hold
repair left the input nets alone, and the miss now sits behind them at
other registers of receive lane 3; whether the session's view of those
nets differs from sign-off's, as runs/027 found for ``rx3_error``, was not
traced. The second round, which repairs on ``eco1``'s own extraction, did
not run.

``crossings`` fails on one item: chain 2's fabric run ended on
``u_ahb_bridge.u_irq_sync.first``, so the synchroniser's first stage fed
the lockup latch's data pin beside its second stage. ``flow/scan.tcl`` now
keeps first stages off the flop before a lockup latch; on a placement of
that commit (``make place``, 4 threads) none of the six lockup latches is
driven by a first stage, but no layout has been built with it.

The project's own scripts on ``eco1``, with sign-off's extraction where
they read one:

.. code-block:: text

    scan_chains: lengths 1370 to 1372, group counts 5485, 5483, 5485, 5484, 0 scan flops on no chain
    scan_chains: PASS
    SCAN PASS: 16 chains
    hold_share: PASS func 0.67% (1093 hold cells, 0 of them hold_mend, 17848 of 2668590 um2)
    hold_share: PASS shift 0.67% (1093 hold cells, 0 of them hold_mend, 17848 of 2668590 um2)
    hold_share: PASS capture 0.67% (1093 hold cells, 0 of them hold_mend, 17848 of 2668590 um2)
    utilisation: PASS 51.96% (133681 cells 2668590 um2, 16 macros 2748959 um2, core 10426918 um2), target 52.0% +- 1.0
    clock_report: FAIL func slow  clk        domain    21776 pins, insertion 2.793-3.366 ns, skew 0.573 ns
    clock_report: PASS func fast  clk        domain    21776 pins, insertion 1.226-1.521 ns, skew 0.295 ns
    clock_report: FAIL shift slow  shift_clk1 group 1    5487 pins, insertion 4.331-4.744 ns, skew 0.413 ns
    clock_report: FAIL capture slow  test_clk   domain    21965 pins, insertion 2.633-4.744 ns, skew 2.111 ns

Every group's skew is met (0.400 to 0.498 ns slow). Insertion misses the
3.0 ns limit as in runs/027, and the test clock's domain figures count the
phase counter and the group gates, clocked ahead of the registers by
design. ``runs/028-eco1.png`` shows this layout by unit
(``scripts/layout_picture.py``).

Not run
-------

The second ECO round, ``make handoff``, ``make signoff --record`` and the
shift-workload IR on this layout did not run, so
``views/``, ``doc/scan_chains.rst``, ``runs/signoff.csv`` and the pictures
of the README stay runs/027's. The build folder of /work/rel holds
``base``, ``eco1`` and sign-off's extraction of ``eco1``, from which
``make final`` continues with the second round, but ``flow/scan.tcl``
changed since, so a layout with the scan repair starts again at placement.
