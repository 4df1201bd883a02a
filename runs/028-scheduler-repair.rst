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
