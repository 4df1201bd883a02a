CI
==

``.ci/run`` installs the Debian packages it uses and runs ``make -j3 ci``:
the bench with lock and design, the mutants, the four-state check, the flow
through placement, ``signoff run --early`` on the placed database and the
floorplan check. The stages were timed one by one in the development runs,
not as one CI run:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Source
   * - ``signoff`` lock, design, bench
     - about 1 min
     - ``make bench`` at commit ``8a6b12a``
   * - ``signoff`` mutants (5 cores)
     - 11.5 to 14.5 min
     - mutant runs of ``runs/003-mutants.rst``
   * - Four-state check
     - about 2 min
     - ``make fourstate``
   * - Synthesis, floorplan and placement (8 threads)
     - about 52 min
     - ``runs/004-second-placement.rst``
   * - ``signoff run --early`` on the placed database
     - about 7 min
     - second placement: lock, exceptions, constrained (26 of 26) and sdc
       (31 of 31) pass in all three modes
   * - Floorplan check
     - about 2 min
     - second placement

A run of ``.ci/run`` on a fresh clone of commit ``f9d314c``, with an empty
``HOME`` and ``CI=true``, passed in 39 minutes (from 20:58 to 21:37 on this
machine): lock, design and bench pass, mutants stand open on their pending
row, the four-state check passes, the early run passes lock, exceptions,
constrained and sdc, and the floorplan check passes with the chains listed
open. The flow's chain sets the time, about twice the 20 minutes that CI aims
at. The placement of 133,000 logic cells is most of it, so CI comes down with
the design's size.

An earlier fresh-clone run stopped after the first floorplan step with no
message when the flow's makefile ran under the top-level ``make -j3``; the
flow is now always called with ``-j1``.

A run of ``.ci/run`` on a fresh clone of commit ``cd166a8``, with an empty
``HOME`` and ``CI=true``, passed in 40 minutes 20 seconds on this machine,
while a routing run used 8 other threads: lock (N/A without a lock folder
beside the clone), design and bench pass, mutants catch 27 of 30 over all
modules and 18 of 20 in control logic, coverage is 98.9% of lines and 98.2%
of branches, the four-state check passes, the early run passes exceptions,
constrained (26 of 26) and sdc (31 of 31), and the floorplan check passes
with the 16 chains stitched. The placement inside it is most of the time,
so CI misses its 20-minute aim by about a factor of two.

A second fresh-clone run, of commit ``a7ddc8d`` (the routing resources
applied again at global routing, which the floorplan inside CI also
reads), passed in 44 minutes 5 seconds with the same results, while a
global routing run shared the machine: bench 15 of 15, mutants and
coverage pass, the floorplan check passes with no failure, and the early
run passes exceptions, constrained and sdc.

A fresh-clone run of commit ``c63260f`` (the unread-input list and the
tools' time-out allowance in the sign-off settings) passed in 42 minutes
49 seconds while detailed routing used 8 threads: design and bench 15 of 15,
coverage, mutants (2 of 2 items) and the four-state check pass, and the
floorplan check and the early run pass. A fresh-clone run of ``57c8e05``
(the bench's shift run judged only without stitched chains, the Makefile's
targets on the final database) was stopped after its synthesis, to give
its memory to the sign-off runs; the bench of that commit passed 15 of 15
alone, and its netlist runs passed in signoff's gatesim.

A fresh-clone run of commit ``c5edb7d`` (the same content as ``57c8e05``
and its records) passed in 63 minutes 51 seconds, with exit 0, while the
flow rebuilt the design from synthesis on 8 other threads: design and bench 15 of 15, coverage,
mutants and the four-state check pass, the floorplan check passes with no
fault, and the early run passes exceptions, constrained (26 of 26) and sdc
(31 of 31).

A fresh-clone run of commit ``92cd915`` (synthesis that keeps flip-flops
apart) passed in 53 minutes 6 seconds, and one of ``930f022`` (the
scripted clock trees and the repair in every mode merged, off in the flow
stages) in 53 minutes 38 seconds, both with exit 0 while a routing run used
8 other threads: design and bench 15 of 15, coverage, mutants (2 of 2
items) and the four-state check pass, the floorplan check passes with no
fault, and the early run passes exceptions, constrained (26 of 26) and sdc
(31 of 31).

A fresh-clone run of commit ``30a7dfc`` (the SRAM-check bench of runs/013
merged) passed in 45 minutes 14 seconds, and one of ``b66c1e7`` (the races
run of runs/015 merged) in 41 minutes 3 seconds, both with exit 0, at the
lowest scheduling priority while detailed routing used 8 other threads:
design and bench 15 of 15, coverage, mutants and the four-state check
pass, the floorplan check passes with no fault, and the early run passes
exceptions, constrained (26 of 26) and sdc (31 of 31).

A fresh-clone run of commit ``5597fff`` (the AHB monitor of runs/016 and
the records of runs/017) passed in 46 minutes 55 seconds, with exit 0, at
the lowest scheduling priority while sign-off ran on the ECO variant of
runs/018: design and bench 15 of 15, coverage (3 of 3), mutants (2 of 2)
and the four-state check pass, with its bad input caught, the floorplan
check passes with no fault, and the early run passes exceptions,
constrained (26 of 26) and sdc (31 of 31).

A fresh-clone run of commit ``b57b3db`` (the ECO's setup repair limited
to the worst endpoints, and the records of runs/018) passed in 39 minutes
12 seconds, with exit 0,
at the lowest scheduling priority while sign-off ran on the ECO variant:
design and bench 15 of 15, coverage (3 of 3), mutants (2 of 2) and the
four-state check pass, with its bad input caught, the floorplan check
passes, and the early run passes exceptions, constrained and sdc. The
later commits change only runs/ and the README.

Fresh-clone runs of ``10a1c7a`` (die for 52% utilisation, level-3 clock
clusters capped, 12 flow threads) and ``141935e`` (``make eco`` by
variant, ``make restore-mtimes``) passed, in 20 minutes 14 seconds and
25 minutes 11 seconds, with exit 0, at the lowest scheduling priority
beside the flow run of runs/019: design 14 of 14, bench 15 of 15,
coverage 3 of 3, mutants 2 of 2, the four-state check with its bad input
caught, the floorplan check, and exceptions, constrained (26 of 26) and
sdc (31 of 31). The later commits change only runs/ and the README.

A fresh-clone run of ``7926d33`` (the tree options ``CTS_TOP_LOADS`` and
``CTS_SPREAD_CHAINS``, off unless set, and ``scripts/clock_groute.tcl``)
passed in 21 minutes 55 seconds, with exit 0, at the lowest scheduling
priority beside sign-off on the ECO variant of runs/020: design 14 of 14,
bench 15 of 15, coverage 3 of 3, mutants 2 of 2, the four-state check with
its bad input caught, the floorplan check, and exceptions, constrained and
sdc. The later commits change only runs/, doc/scan_chains.rst,
signoff/pending and the README.

A fresh-clone run of ``8369fee`` (runs/020 and the files it updates)
passed in 20 minutes 12 seconds, with exit 0, at the lowest scheduling
priority beside the second ECO round: the same checks as above passed.

Fresh-clone runs of ``d1b3e3e`` (the clock structure, the layout of record
made by ``make final``, the hand-off views and the scan-enable tree), of
``1f93270`` (the grid, the ECO session's timing view and the clock
picture) and of ``46bc0a4`` (runs/023) passed with exit 0 in 18 minutes
7 seconds, 22 minutes 39 seconds and 18 minutes 5 seconds, beside flow
runs: the same checks as above passed, with the four-state check's bad
input caught.

A fresh-clone run of ``dc92ddd`` (the tree-stage and ECO fixes of
runs/024, its views and pictures, the style pass over ``doc/`` and
``scripts/``) passed with exit 0 in 17 minutes 26 seconds, at the lowest
scheduling priority beside the one-piece ``signoff`` run of runs/024.

Fresh-clone runs of ``a3dc72b`` (the records of runs/024) and of
``3eb9159`` (the README and integration notes on runs/024's figures, the
chain description of that layout) passed with exit 0 in 16 minutes 54
seconds and 17 minutes 14 seconds; the second ran at the lowest scheduling
priority beside a ``signoff`` run of an ECO trial.

Fresh-clone runs of ``1952109`` (the release run's record, tag ``1.0``)
and of ``c2ace05`` (the ECO stage's estimated parasitics and electrical
step behind ``ECO_ESTIMATE=1``, runs/025) passed with exit 0 in 22 minutes
15 seconds and 24 minutes 9 seconds, beside flow runs. Fresh-clone runs of
``456d61b`` and ``9216dcd`` (records of runs/025 and the README) passed
with exit 0 in 22 minutes 5 seconds and 21 minutes 58 seconds, run side
by side.

Fresh-clone runs of ``602bb54`` (two ECO rounds in ``make final``, the
gate-copy drivers and the fabric's test-clock balance in the ECO stage)
and of ``2912b59`` (comments, the specification's clocking section and
``timing_table.py``'s default folder) passed with exit 0 in 24 minutes 0
seconds and 23 minutes 27 seconds, at the lowest scheduling priority
beside the ECO rounds of runs/026.

Fresh-clone runs of ``c8315f0`` (README and runs/026 records, the stale
``clocks`` pending row removed) and of ``653898b`` (this file's rows for
``602bb54`` and ``2912b59``) passed with exit 0 in 22 minutes 36 seconds
and 22 minutes 19 seconds, run side by side.

A fresh-clone run of ``ee5b040`` (the second ECO round on every failing
endpoint, ``HOLD_KEEP_INPUTS`` off by default, runs/027's views) passed
with exit 0 in 17 minutes 9 seconds, started beside the last steps of
runs/027's ``make signoff``.

Fresh-clone runs of ``c0fdc8e`` (runs/027's records, README, integration
notes' timing table) and of ``9dedb7e`` (two README lines after it) passed
with exit 0 in 23 minutes 30 seconds and 23 minutes 15 seconds. The
closing CI run of ``9dedb7e`` passed as well, in 1,320 seconds.

Fresh-clone runs of ``875c7ad`` (the scheduler repair, scan_en in capture,
the documents) and of ``1ae0099`` (the bench runs ``strict`` and
``shapers``, ``make classes`` and the hold-share cases in ``make ci``, the
runs/028 records) passed with exit 0 in 24 minutes 41 seconds and 23
minutes 43 seconds, beside the layout and sign-off runs of runs/028.

Fresh-clone runs of ``eeeec24`` (placement slew margin, the wire
estimate fit) and of ``75754a7`` (the ECO rounds' buffer-removal skip and
fitted wire capacitance) passed with exit 0 in 24 minutes 41 seconds and
24 minutes 56 seconds, beside the layout runs of runs/029.
A fresh-clone run of ``93658fc`` (the runs/029 records) passed with exit
0 in 21 minutes 52 seconds; later commits change only ``runs/`` text.

A fresh-clone run of ``896cad8`` (runs/029's views, chain description and
pending rows) passed with exit 0 in 26 minutes 3 seconds, beside the
project's own scripts after runs/029's sign-off run.
A fresh-clone run of ``e7ea6c8`` (runs/029 as the layout of record:
README, integration notes, records, pictures, ``runs/signoff.csv``) passed
with exit 0 in 25 minutes 35 seconds.

A fresh-clone run of ``8619629`` (the third ECO round's flow: extraction
read again after each repair, clock removals, wire repeats and setup
mends, and the documents' free-list wording) passed with exit 0 in 22
minutes 18 seconds, beside the third round's detailed routing.
A fresh-clone run of ``32c8c5a`` (runs/030 as the layout of record:
README, integration notes, records, pictures, ``runs/signoff.csv``) passed
with exit 0 in 19 minutes 21 seconds.
A fresh-clone run of ``edc989f`` (the fourth and fifth ECO rounds' flow:
phase counter padding, setup repair passes on the extraction read again,
the rounds' settings) passed with exit 0 in 20 minutes 4 seconds, beside
the hand-off of the fifth round's layout.
A fresh-clone run of ``fca23c2`` (runs/031 as the layout of record:
README, integration notes, records, pictures, ``runs/signoff.csv``) passed
with exit 0 in 22 minutes 45 seconds.
