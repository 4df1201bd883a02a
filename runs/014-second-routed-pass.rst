Second routed pass
==================

This run built the current flow from a clean build folder to GDS with
``make final`` on 8 threads (commit ``d4c20c6``, frozen RTL ``0af782e``): the
synthesis that keeps flip-flops apart (runs/009), the scripted clock trees
(runs/010) and the repair hooks of runs/011 with ``REPAIR_ALL_MODES = 0``.
Two bench tasks and two fresh-clone CI runs shared the machine during
detailed routing. ``signoff`` then ran on the result in three groups, each
with its own ``--out`` folder.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - Synthesis
     - 95,701 logic cells (the figure of runs/009)
     - 5 minutes
   * - Floorplan and placement
     - die 6,181.0 x 1,766.0 um, as in runs/008
     - 36 minutes
   * - Clock tree and repair
     - ``clk`` groups 2.025 to 2.570 ns, ``hclk`` 1.061 to 1.225 ns,
       test-clock groups 2.431 to 2.976 ns (placement parasitics, slow
       corner); 17 delay cells; 557 hold buffers
     - 29 minutes
   * - Global routing
     - zero overflow after 21 extra iterations (14 min 18 s), 17,320,255 um;
       repair: 49 buffers for slew and capacitance, hold to +0.011 ns;
       antenna repair 801 to 0 with 516 diodes
     - 43 minutes
   * - Detailed routing
     - violations 67,712, 24,105, 21,327, 618, 3, 1, 0 (5,825 s); five
       antenna rounds after it found 117, 7, 1, 1 and 1 nets
     - 3 h 28 min with the antenna rounds
   * - Fill, reports and GDS
     - 6_final.odb at 23:39, GDS at 23:57
     - 19 minutes

The whole build took 5 h 39 min. The flow's own report of the last global
routing:

.. code-block:: text

    Metal2         1314101        412687           31.40%             0 /  0 /  0
    Metal3         1741860        767589           44.07%             0 /  0 /  0
    Metal4         1788579        185439           10.37%             0 /  0 /  0
    Metal5         2148288        581105           27.05%             0 /  0 /  0
    Total          6992828       1946820           27.84%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 17320255 um

The flow's setup repair after global routing ended with one failing
endpoint, the phase counter to group gate 3's enable at -0.874 ns. The
flow's constraints leave ``scan_en`` free, so they time that path from
``test_clk`` to ``clk``; sign-off's functional mode holds ``scan_en`` at 0,
which makes the enable constant, and its test modes time the path within
``test_clk``.

Own scripts
-----------

.. code-block:: text

    utilisation: FAIL 50.52% (133210 cells 2614569 um2, 16 macros 2748959 um2, core 10616002 um2), target 52.0% +- 1.0
    hold_share: PASS func 0.86% (1379 hold buffers, 22515 of 2614569 um2), 0.86% on paths timed for hold in this mode (1371 buffers)
    hold_share: PASS shift 0.86% (1379 hold buffers, 22515 of 2614569 um2), 0.39% on paths timed for hold in this mode (629 buffers)
    hold_share: PASS capture 0.86% (1379 hold buffers, 22515 of 2614569 um2), 0.39% on paths timed for hold in this mode (629 buffers)
    hold_share: PASS in every mode
    scan_chains: lengths 1367 to 1373, group counts 5481, 5491, 5469, 5484, 0 scan flops on no chain
    SCAN PASS: 16 chains

Utilisation fell from 51.22% (runs/008) to 50.52%, outside the 52% +- 1
band: the scripted trees and their repair added less area than the stock
builder, and the die is still sized by ``FLOOR_GROWTH = 1.55`` from the
runs/008 flow. The chain description has four lockup latches (chains 2 and
3), against six in runs/008.

The pictures ``final.png`` and ``routed.png`` are this run's, drawn by
``make pictures``.

Sign-off
--------

Three groups ran side by side on the final database: ``--only
timing,layout`` on 4 jobs (into ``build/signoff/freesia_tm``, whose
parasitics ``make clock-report`` and ``make eco`` read), ``--only
logic,function,project`` on 3 and ``--only decks`` on 4, the last started
once the GDS existed.

.. code-block:: text

    PASS  lock, design, size, structure, bench (15 of 15), coverage (3 of 3), crossings (10 of 10)
    PASS  equiv        6 of 6 items passed, 1175 s
    FAIL  antenna      0 of 1 items passed, 491 s
            fail nets: 1 nets break an antenna rule: net56633 on Metal2 at
            g_dir[3].u_rx_lane.seq_known$_DFFE_PN0P_/RESET_B (ratio 287.13, at most 200.00)

``equiv`` passed in its group, so its ``tool:`` row of runs/008 is closed;
the one-piece run in which it had failed was not repeated. The antenna net
is the one that the flow's fifth and last antenna round left.

The logic and function group also gave:

.. code-block:: text

    FAIL  gatesim      19 of 20 items passed, 2173 s
            fail final/test=shift_power: fails from seed2: BENCH FAIL shift_power: an ERROR response
            ended without its first cycle (hresp high, hreadyout low) (at 347952 ns, cycle 34795)
    FAIL  rtl          7 of 8 items passed, 2214 s
            fail pending/*: nothing fails under the pending row freesia_tm:rtl: remove the row
            note: not a full proof: 639 of 70543 compare points rest on 20000 random cycles

So ``rtl`` passes on the layout with the synthesis of runs/009, and its
row is gone from signoff/pending. The ``gatesim`` miss is new: the same run
passed on the final netlist of runs/008, and the synthesised netlist passes
here. It is listed in signoff/pending; its cause was not traced.

Timing, read from each scene's ``sta.tsv`` while the group still ran
(worst slack and failing endpoints):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func, slow
     - -1.932 ns (594), ``_351887__copy10/GATE`` from a receive lane's
       ``bank_req``
     - -0.512 ns (52), receive lane 0's ``cell_now`` to its beat buffer
   * - func, typical
     - met (+5.367 ns)
     - -0.592 ns (124), the same paths
   * - shift, slow
     - met
     - -1.237 ns (418), input ports (``rx1_first`` and others) and the
       AHB bridge's ``fabric_wdata`` to ``reg_wdata``
   * - shift, fast
     - met
     - -0.964 ns (678), the same kinds of path
   * - shift, typical
     - met
     - -1.076 ns (514), the same kinds of path
   * - capture, slow
     - met
     - -0.986 ns (95), the AHB bridge's ``fabric_wdata`` to ``reg_wdata``;
       output hold on ``hrdata[1]`` -0.574 ns (35 ports)
   * - func, fast
     - met
     - -0.681 ns (393), bank 3's ``rsp`` to transmit lane 0's
       ``transport_meta``
   * - capture, typical and fast
     - met
     - -1.029 ns (196) and -0.964 ns (464), the bridge registers; output
       hold -0.544 ns typical

Against runs/008, functional setup is 0.22 ns better and shift hold 1.2 ns
better at the slow corner; the phase-counter paths of runs/008 no longer
appear. The shift-mode hold misses are the paths that the flow's
functional view does not see, which ``make eco`` (repair in every mode on
the extracted parasitics) is for; it did not run here. The slow-corner
hold misses inside receive lane 0 point at skew between the routed group
trees, which the clock report on this database has not measured yet.

Electrical limits at the slow corner in func: 262 slew misses (worst
5.603 ns against 2.507 ns on the enables of the copies of clock gate
``_352435_``), 104 capacitance misses (worst 1,202.9 fF against 600 fF on
``fanout64254``) and 47 fanout misses (22 loads against 8 on
``fanout64769``). The flow's repair after global routing found 27 slew
and 27 capacitance misses, so most appear only with extracted wires or
after the antenna rounds.

What was not run
----------------

Later in the groups ``power`` passed (5 of 5, activity from the bench
without cell delays) and so did ``mutants`` (2 of 2, 90.0% by the
design's own bench alone) and ``goals`` (1 of 1); ``record`` stayed open. In the layout group
``placement`` (3 of 3), ``grid`` (7 of 7), ``parasitics`` (3 of 3) and
``corners`` (15 of 15) passed, and ``slack`` (44 of 57 items) and
``electrical`` (10 of 28) failed, both with the figures above.
When this record was written the decks (DRC, then LVS) were still
running, and the timing group had not reached ``clocks``, ``electrical``,
``slack``'s verdict or IR. ``make clock-report``, the shift-workload
IR run, ``make eco`` and a one-piece ``signoff run --record`` did not run.
