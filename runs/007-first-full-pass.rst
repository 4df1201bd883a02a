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
    final |  2 | 25 |  14 | 0 | 10 | +0.0% | -0.073 | -149.3 | -0.1 | 1 | g_dir\[0\].u_scheduler.grant_class\[1\]$_DFF_PN0_/D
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

The first global routing held clock nets to Metal4 and Metal5, to match the
tree's wire estimate. It spent 20 minutes in the router's overflow
iterations on the 7,195 clock nets alone (13 of 30 done) and was stopped.
With clock nets on every signal layer the second attempt did the same for
another 25 minutes. A trial routing with its messages on showed the cause:

.. code-block:: text

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0__173224_
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_0_0_g_bank\[1\].u_bank.clk_regs

The tree builder gives 1,468 clock nets a double-spacing rule, and the
router dropped it one net and one iteration at a time.
``flow/pre_global_route.tcl`` now takes the rule off before routing.
