Rebuild on a new machine
========================

The build cache of runs/008 did not carry over to the machine of this run,
so the committed flow was run again from synthesis with ``make final`` on 8
threads (commit ``c5edb7d``, whose flow files are those of ``2a05294``, the
flow of runs/008). Three trials and two fresh-clone CI runs shared the
machine, so the stage times below are longer than an unloaded run's.

The rebuild is not the database of runs/008. The tree stage measured a
core test-clock latency of 4.689 ns against 4.713 ns in runs/007, and the
tree's repair inserted 1,074 hold buffers against 1,385 there. Which input
differs was not traced, and the sign-off figures of runs/008 hold for that
database only.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - Synthesis
     - 95,266 logic cells (the figure of runs/008)
     - 7 minutes
   * - Floorplan and placement
     - die 6,181.0 x 1,766.0 um, core 10,616,855 um2
     - 45 minutes
   * - Clock tree and repair
     - core 4.689 ns, fabric 2.779 ns before padding, 4.558 ns after 3 delay
       cells; setup +0.051 ns after repair, 1,074 hold buffers
     - 12 minutes
   * - Global routing
     - zero overflow after 26 extra iterations, 18,108,144 um; repair:
       342 setup endpoints to +0.056 ns, 460 hold endpoints closed with 381
       hold buffers; antenna repair 918 to 0 with 653 diodes
     - 56 minutes
   * - Detailed routing
     - violations 68,665, 21,386, 19,322, 395, 22, 0 after the sixth
       iteration (6,868 s); antenna rounds after it found 97, 5, 2 and 1
       nets
     - about 3 h 30 min with the antenna rounds

.. code-block:: text

    Metal2         1314101        420255           31.98%             0 /  0 /  0
    Metal3         1741860        799822           45.92%             0 /  0 /  0
    Metal4         1788579        205658           11.50%             0 /  0 /  0
    Metal5         2148288        637999           29.70%             0 /  0 /  0
    Total          6992828       2063734           29.51%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 18108144 um

The detailed router's first iteration took 45 minutes here, against a
whole routing stage of 2 h 17 min in runs/008, with 7 to 9 other threads
busy beside it.

What was not run
----------------

The routing stage was still in its fifth and last round of antenna repair
(one net) when this record was written, so neither the final database nor
its GDS existed, and nothing of ``signoff`` ran on the rebuild: no DRC or
LVS verdict, no extracted timing, and the ``tool:`` row of ``equiv`` could
not be tried again. The own scripts did not run on it either.

The flow changes merged during the run (synthesis that keeps flip-flops
apart, runs/009; the scripted clock trees, runs/010; the repair in every
mode, runs/011) are not in this build. A build of the current flow starts
from synthesis, since its netlist differs.
