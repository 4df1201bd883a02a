First routed pass
=================

This pass took the tree database of runs/007 (frozen RTL ``0af782e``) through
global routing, its repair, detailed routing, antenna repair, fill and GDS
with ``make final`` on 8 threads, and ran ``signoff run`` on the result in
full, with the project's own scripts beside it. Flow commit ``2a05294``
(clock nets on Metal4 and Metal5, delay cells named apart from nets); the
sign-off and script changes that followed it touch no database.

Global routing
--------------

On the fourth attempt (runs/007) the router put clock nets on every signal
layer, while the tree had been sized with Metal4 and Metal5 clock wires. Its
repair then found 2,845 hold misses, worst -0.835 ns, on paths that the
tree's repair had closed, and was still inserting buffers one endpoint at a
time 30 minutes later. ``flow/fastroute.tcl`` now holds clock nets to Metal4
and Metal5. The fifth attempt:

.. code-block:: text

    Metal2         1314101        452176           34.41%             0 /  0 /  0
    Metal3         1741860        878563           50.44%             0 /  0 /  0
    Metal4         1788579        169230            9.46%             0 /  0 /  0
    Metal5         2148288        679614           31.64%             0 /  0 /  0
    Total          6992828       2179583           31.17%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 18947491 um
    [INFO GRT-0303] Global routing runtime = 00:15:36

Zero overflow after 23 extra iterations. The repair found 253 setup
endpoints (worst -1.083 ns) and closed them to +0.005 ns against the 0.05 ns
margin; it found 440 hold endpoints (worst -0.337 ns, TNS -14.0 ns) and left
one, ``g_dir[1].u_rx_lane.u_cell_list.ring[4]`` SCD at -0.119 ns against the
margin. Antenna repair placed 549 and then 19 diodes and left none. The
stage took 35 minutes.

The tree's two delay cells in the fabric test-clock path had their nets'
names, which stopped signoff's netlist reader on the tree database;
``flow/post_cts.tcl`` now names cells and nets apart, and
``flow/pre_global_route.tcl`` renames such cells in older databases.

Detailed routing and finishing
------------------------------

Detailed routing went from 66,290 violations after its first iteration to
19,973, 17,674, 295, 2 and none after the seventh, in 65 minutes. The
antenna check then found 184 nets; four rounds of diodes and rerouting left
18, 3 and then none. The routing stage took 2 h 17 min in all, the whole
flow from synthesis about 4 h. ``6_final.gds`` was written at 08:38.

Own scripts on ``6_final.odb``
------------------------------

.. code-block:: text

    utilisation: PASS 51.22% (133868 cells 2688061 um2, 16 macros 2748959 um2, core 10616002 um2), target 52.0% +- 1.0
    hold_share: PASS func 1.07% (1759 hold buffers, 28724 of 2688061 um2)
    hold_share: PASS shift 1.07%, capture 1.07% (0.59% and 0.58% on paths timed for hold in those modes)
    scan_chains: lengths 1353 to 1375, group counts 5497, 5415, 5490, 5467, 0 scan flops on no chain
    scan_chains: PASS
    SCAN PASS: 16 chains          (tests/scan/run.sh on 6_final.v, flush and random pattern)

``doc/scan_chains.rst`` is now generated from ``6_final.odb``; the chains
are those of the tree database, cell for cell.

``scripts/clock_report.tcl`` now reads extracted parasitics where it is
given them (``make clock-report`` passes signoff's slow and fast SPEF):

.. code-block:: text

    FAIL func slow  clk   domain  21708 pins, insertion 3.794-4.884 ns, skew 1.090 ns
    PASS func slow  hclk  domain    187 pins, insertion 1.794-1.977 ns, skew 0.184 ns
    FAIL func fast  clk   domain  21708 pins, insertion 1.630-2.312 ns, skew 0.682 ns
    FAIL shift slow shift_clk0..3      insertion 4.535-6.140 ns, skew 0.580-1.018 ns
    PASS shift fast shift_clk0..3      insertion 2.007-2.924 ns, skew 0.301-0.586 ns
    FAIL capture    test_clk domain    skew 5.400 ns slow, 2.605 ns fast (the two phase-counter flops count)

The routed tree is about 0.8 ns slower than the tree's own estimate with
placement parasitics (3.04 to 3.94 ns in runs/007): the clock wires on
Metal4 and Metal5 carry more resistance in the extraction than the flow's
estimate gives them. In shift, group 0's fabric registers now arrive 0.4 to
1.0 ns before its core registers at the slow corner, since the fabric
padding was set from the estimate.

A trial tree on the same placement (not in this commit) buffered the clock
and test-clock paths to a core root multiplexer at the die's centre, built an
own trunk to the four group gates and copied the synthesis clock gates whose
registers lay more than 300 um apart (1,112 copies). With placement
parasitics it gave ``clk`` 2.705 to 3.523 ns and 0.819 ns of skew at the slow
corner, shift groups 3.28 to 4.01 ns with 0.35 to 0.60 ns of skew, setup
+0.054 ns after the tree's repair and 1,155 hold buffers (0.68%). It misses
the insertion limit and the functional skew limit too, and it has not been
routed.

Sign-off
--------

``signoff run signoff/freesia_tm.toml -j 10 --record``:

The first run of every check in one piece (``signoff run
signoff/freesia_tm.toml -j 10 --record``, started at 08:39 beside the two
IR runs below) was stopped by the kernel's out-of-memory handler after 65
minutes, with the signoff process at 15 GB and the DRC runs beside it; it
had judged these:

.. code-block:: text

    PASS  lock, design, size (95,266 logic cells), bench (15 of 15), structure (7 of 7),
          coverage (3 of 3), antenna, placement (3 of 3), gatesim (20 of 20), mutants (27 of 30, 18 of 20)
    FAIL  equiv        5 of 6 items passed, 2634 s
            fail macros: 2 of 3040 macro inputs differ from the synthesised netlist:
                 g_bank[5].u_bank.u_data.macro/A_CLK, g_bank[1].u_bank.u_data.macro/A_CLK

``equiv`` alone on the same database then passed (6 of 6, all 3,040 macro
inputs proved, 406 s), and again in the logic group below (709 s). The cones
of both SRAM clocks are the tree database's, buffers aside, on which it
passed too; signoff/pending holds this as a ``tool:`` row.

The other checks then ran in groups, each with its own ``--out`` (timing on
4 jobs, decks on 4, logic and layout on 4):

.. code-block:: text

    PASS  crossings    10 of 10 items passed, 582 s
    PASS  equiv        6 of 6 items passed, 709 s
    PASS  grid         7 of 7 items passed, 819 s
    PASS  macros       11 of 11 items passed, 1337 s
    PASS  routing      6 of 6 items passed, 1647 s
    FAIL  rtl          4 of 6 items passed, 2178 s
    ERROR goals        the group measured no bench_throughput_permille (the bench, run in the
                       one-piece run, gave 1000 against the goal's 1000)
    PASS  parasitics   3 of 3 items passed, 2501 s
    PASS  corners      15 of 15 items passed, 2526 s
    FAIL  slack        44 of 57 items passed, 2528 s
      setup/func/slow      -2.156 ns  g_bank[0].u_bank.issue_tag[3] to clock gate _350235_/GATE; 433 of 45236 endpoints
      hold/func/fast       -0.141 ns  g_bank[5].u_bank.capture_tag[2] to rsp[94]; 364 of 45161 endpoints
      hold/shift/slow      -2.438 ns  u_test_ctrl.phase[0] to g_group[1].u_fabric_gate/GATE; 307 of 44408
      hold/shift/fast      -1.268 ns  same path; 474 of 44408 endpoints
      hold/capture/slow    -0.686 ns  u_ahb_bridge.fabric_request to u_request_sync.first; 53 of 44402
      output_hold/capture  -0.402 ns  hrdata[10] (slow); 35 of 207 endpoints
    FAIL  electrical   4 of 28 items passed, 2503 s
      slew (slow)          265 pins, worst _350638_/GATE 4.707 ns (at most 2.507)
      capacitance (slow)   114 pins, worst place62551/X 863.7 fF (at most 600)
      fanout (every corner) 108 pins, worst clkbuf_0__172985_/X 16 (at most 8)

The timing group ended at 11:07:

.. code-block:: text

    PASS  exceptions   3 of 3 items passed, 4652 s
    PASS  constrained  26 of 26 items passed, 4654 s
    PASS  sdc          31 of 31 items passed, 4655 s
    FAIL  clocks       23 of 27 items passed, 4654 s
      slew (typical, every mode)   694.87 ps (at most 150) at u_queue_mgr.bank_req[437] CLK; 125 of 21881 pins over
      port_skew/capture/slow/test_clk  0.911 ns (at most 0.75); 84 of 725 port registers over

The decks group was then still running its DRC decks (four of seven
running on 4 jobs, over 55 minutes in), with LVS not started; neither has a
verdict on the routed database, and signoff/pending lists ``drc`` and
``lvs`` without figures.

The setup misses follow the routed clock: the worst ends at a synthesis
clock gate's enable, which the tree reaches early, and at queue-manager
registers whose clock arrives up to 1.09 ns from the receive lanes'. The
shift and capture hold misses sit where the fabric and core trees meet (the
phase counter to the fabric group gates, the fabric-to-core synchroniser, the
AHB read data) and where the test-clock ports reach registers behind a
5 ns tree. Most fanout misses are first-level buffers of the tree builder
(``clkbuf_0_*``), each driving 16 loads, below synthesis clock gates; the
timer's own report also lists placement buffers with up to 25.

Power and IR ran again in runs of their own (``--only power,ir``), since the
full run's configuration named the bench's window by its figure name with
the ``bench_`` prefix, which the power check does not take:

.. code-block:: text

    traffic (signoff/freesia_tm.toml, test=workload, 31.4 to 71.4 us, func, typical corner)
      PASS  power   158.1 mW (clock 59.2, sequential 45.3, combinational 26.2, SRAMs 27.4 mW)
      PASS  ir      drop/VSS 1.4491 % (at most 1.6), 17.4 mV; drop/VDD 1.4137 %, 17.0 mV
    shift (signoff/freesia_tm_shift.toml, test=shift_power, 141.5 to 341.5 us, shift mode)
      PASS  power   47.89 mW (clock 17.0, sequential 20.5, combinational 9.9 mW)
      PASS  ir      drop/VSS 0.44175 % (at most 1.6), 5.3 mV; drop/VDD 0.42583 %, 5.1 mV

Traffic is the worse workload, by 3.3 times in power. The limit of 1.6%
at its power is the specification's 2% at 1.25 times that power; both rails
meet it, with 0.15 points to spare on VSS. Both drops peak at clock buffers
in the north SRAM strip, between taps.

Checks on the tree database before routing
------------------------------------------

A configuration of the tree database (outside the repository) ran the
netlist checks while the router worked:

- ``structure`` found 14 unread inputs: ``haddr[1:0]``, ``hburst``,
  ``hprot``, ``htrans[0]`` and the four ``rx<d>_last``, all of which the
  interface description calls ignored. They are now listed under
  ``[[allow]]`` with that reason.
- ``crossings`` and ``equiv`` passed (10 of 10, 6 of 6).
- ``gatesim`` failed the ``shift_power`` run on the stitched netlist from
  every start: the run timed the initialisation pass in shift, which only a
  design without stitched chains can run, since shift moves every chain
  register along its chain. The bench now measures the chains first and
  judges the pass only where every chain has length 0 (the RTL), and says
  so in a note otherwise; ``tests/scan`` judges the group pulses of the
  netlist. The RTL bench passed 15 of 15 and the netlist's ``shift_power``
  run passed after the change.
- ``rtl`` failed: 4,970 of 23,049 registers' next states differ from the
  RTL, 321 registers of the RTL and 92 of the netlist have no partner, 656
  points were undecided. Two synthesis variants outside the flow, one
  without clock gating and one without state-machine recoding, failed
  alike (4,995 and 4,957 registers), so neither is the cause. The first
  differing registers are the banks' owner registers, which follow the
  per-bank frame counters; synthesis merges equal counters and registers of
  different units, which the check lists as having no partner. The bench
  passes on both netlists (``gatesim``), and ``equiv`` ties the final
  netlist to the synthesised one.

Mutant survivors
----------------

The five survivors of the draw were applied by hand in a scratch copy of the
RTL and all ten bench runs were repeated on each, with a checksum of every
output port taken each cycle:

- The pending-link table's entry 7 (lookup): entry 7 is filled only when
  entries 0 to 6 are pending, which needs 8 pending link writes. About 75
  runs of line-rate traffic with backlogged queues (lengths 64 to 192 bytes
  and random mixes, one queue per lane or all lanes to one direction, lane
  offsets of 0 to 40 cycles, hold times of 200 to 1,500 cycles, ``tx_ready``
  at 80% or 100%) never held more than 6 entries. The busiest bank leaves
  about a quarter of its slots free for link writes, and each lane enqueues
  at most one packet per packet time. Whether 8 can be reached through the
  ports is not proved.
- Bank 4's data SRAM read enable held during writes: the response register
  keeps a word only when the access was a read, and a probe counted no read
  answered from a write access in any run (1,038 to 11,265 bank-4 writes a
  run).
- Direction 3's ``deq_valid`` reset: during reset its input is the grant,
  which is 0, so it clears at the first edge; a short raw reset in scan mode
  blocks the direction for about three cycles before the queue manager's
  initialisation ends, which no port shows.
- Bank 6's init guard on the queue manager's pick: bank 6 gets queue-manager
  requests only from the link table, whose entries wait for an enqueue, which
  waits for the initialisation to end. A probe counted no cycle with both
  requests valid.
- ``write_taken[6]`` inverted in the rotate: it changes only the order in
  which the table's entries are written; every entry is still written once
  in every bank, so copy B is always complete (runs/006 said otherwise), and
  only the retirement times shift, which the specification leaves free.

In every case the port trace was identical to the unmutated design's in all
ten runs. The draw still passes its bars (27 of 30, 18 of 20).
