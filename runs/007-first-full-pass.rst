First full pass: clock trees and routing
========================================

This pass took the fourth placement (commit ``0af782e``, the frozen RTL)
through the clock tree, its repair and global routing with ``make final``
on 8 threads. It is the first run past placement.

Clock trees
-----------

A first tree with the stock settings (buffers 300 um apart, the root
multiplexers where global placement left them) gave a core insertion of
4.19 to 5.47 ns and 1.28 ns of skew at the slow corner after repair, and
5.6 ns of test-clock latency. The tree builder had moved the core root
multiplexer towards its sinks, 4.5 mm from the ``clk`` pin, and grouped the
synthesis clock gates in fours across 1.5 mm. ``flow/cts.tcl`` now holds
each root multiplexer beside its clock pin and estimates clock wires on
Metal4 and Metal5, and ``CTS_ARGS`` clusters the clock gates by eight within
300 um and spaces buffers 600 um apart. The tree then took 7 minutes with
its repair:

.. code-block:: text

    post_cts: test-clock latency core 4.713 ns, fabric 2.849 ns at the slow corner
    post_cts: after 3 delay cells, core 4.713 ns, fabric 4.628 ns
       Iter | Removed | Resized | Inserted | Cloned | Pin | Area  |    WNS | StTNS | EnTNS | Viol | Worst
      final |       2 |      25 |       14 |      0 |  10 | +0.0% | -0.073 | -149.3 |  -0.1 |    1 | g_dir\[0\].u_scheduler.grant_class\[1\]$_DFF_PN0_/D
    [INFO RSZ-0032] Inserted 1385 hold buffers.

``scripts/clock_report.tcl`` on ``4_cts.odb`` (placement parasitics, one
corner a session):

.. code-block:: text

    FAIL func slow  clk        domain    21708 pins, insertion 3.039-3.937 ns, skew 0.898 ns
    PASS func slow  hclk       domain      187 pins, insertion 1.855-2.008 ns, skew 0.152 ns
    PASS func fast  clk        domain    21708 pins, insertion 1.350-1.905 ns, skew 0.555 ns
    FAIL shift slow  shift_clk0 domain     5509 pins, insertion 4.357-4.845 ns, skew 0.488 ns
    FAIL shift slow  shift_clk1 domain     5417 pins, insertion 4.175-5.073 ns, skew 0.898 ns
    FAIL shift slow  shift_clk2 domain     5494 pins, insertion 4.317-4.924 ns, skew 0.607 ns
    FAIL shift slow  shift_clk3 domain     5471 pins, insertion 4.510-5.059 ns, skew 0.550 ns
    PASS shift fast  shift_clk0 .. shift_clk3: insertion 1.972-2.527 ns, skew 0.280-0.555 ns
    FAIL capture slow  test_clk   domain    21897 pins, insertion 0.765-5.073 ns, skew 4.307 ns

The functional tree misses the 3.0 ns insertion limit by 0.94 ns and the
skew limit by 0.30 ns at the slow corner; the fast corner meets both. Most of
the skew lies behind the synthesis clock gates, whose branches the builder
balances only coarsely. Along the worst path the root multiplexer costs
0.59 ns, the trunk to a group gate with the gate (``sg13g2_lgcp_1``) 1.4 ns,
the group tree 1.1 ns and a synthesis gate with its leaves 0.5 ns. In shift
the test clock first crosses from its pin at the west end to the core root
multiplexer at the north centre, which adds about 1.2 ns. The capture
figure also counts the two phase-counter flops, which ``test_clk`` reaches
directly at 0.77 ns. What would close it, untried: an own buffered trunk
from the root multiplexer to the four group gates, stronger root cells, and
for the test modes a test-clock entry nearer the core root.

Other figures on ``4_cts.odb``:

.. code-block:: text

    hold_share: PASS func 0.85% (1385 hold buffers, 22616 of 2675569 um2)
    utilisation: PASS 51.10% (132461 cells 2675569 um2, 16 macros 2748959 um2, core 10616002 um2)

The own checks were each seen to fail: ``clock_report.tcl`` on every tree
above, ``utilisation.tcl`` on the placed databases (47.5% and 47.9%), and
``hold_share.tcl`` with its bar tightened to 0% (``HOLD_SHARE_PCT=0``) on a
repaired database.

Global routing
--------------

Four global routing attempts ran on the tree's database. The flow reads
``flow/fastroute.tcl`` only at the floorplan and keeps its settings in the
database, so the first three all routed with the floorplan's adjustments
(0.65 on Metal2, 0.5 on Metal3) and with clock nets on every signal layer,
although the script had been changed in between to hold clock nets to
Metal4 and Metal5 and then to lower the adjustments. That was found only
from the third attempt's log.

- The first and second attempts were stopped after 20 and 25 minutes in the
  router's overflow iterations.
- A trial routing outside the flow, with its messages on, showed the router
  dropping the tree's double-spacing rule net by net:

  .. code-block:: text

      [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0__173224_
      [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_0_0_g_bank\[1\].u_bank.clk_regs

  The tree builder gives 1,468 clock nets that rule, and
  ``flow/pre_global_route.tcl`` now takes it off before routing.
- The third attempt, without the rule, ran the stock 30 extra iterations
  in 52 minutes and stopped with congestion. The congestion reports after
  5, 10, 15, 20 and 25 iterations held 10,300, 941, 425, 255 and 88
  congested cells; the last 88 were all horizontal, in the centre channel
  at the mouths of the vertical channel between banks 1 and 2.

  .. code-block:: text

      Metal3          1272114        762435           59.93%             1 /  0 /  5
      Metal5          2148288        917237           42.70%             1 /  0 / 24
      Total           5929017       2463643           41.55%             2 /  0 / 29
      [ERROR GRT-0116] Global routing finished with congestion.

- Two trials outside the flow, without timing, compared the adjustments:
  with 0.65 and 0.5 the router had done 13 iterations when the other had
  finished; with 0.4 and 0.3 it reached zero overflow after 17 iterations in
  6 minutes 39 seconds (demand 31% of the resources).

``flow/pre_global_route.tcl`` now applies ``flow/fastroute.tcl`` again at
global routing, with 0.4 and 0.3, and the router has 60 extra iterations.
The fourth attempt, with these settings and timing-driven, left 855 and 82
congested cells after 5 and 10 iterations and none after 19, in 14 minutes
of routing (commit ``a7ddc8d``):

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2         1314101        463944           35.31%             0 /  0 /  0
    Metal3         1741860        896690           51.48%             0 /  0 /  0
    Metal4         1788579        158020            8.83%             0 /  0 /  0
    Metal5         2148288        662165           30.82%             0 /  0 /  0
    Total          6992828       2180819           31.19%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 18960480 um

The repair at global routing, detailed routing and everything after it were
still running, or not yet started, when this record was written, and are
not recorded here.
