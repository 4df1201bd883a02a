Clock trees by script
=====================

This run rebuilt the clock trees on the placement ``3_place.odb`` of flow
commit ``c5edb7d`` (frozen RTL ``0af782e``) with the scripts of commit ``db57d57``,
and compared them with the committed flow's tree on the same placement.
Each tree ran as ``make do-cts`` of ORFS on its own flow variant, with
``flow/post_cts.tcl`` and its repair. Unless a line says otherwise, the
figures come from ``scripts/clock_report.tcl`` and
``scripts/clock_stages.tcl`` with placement parasitics at the slow corner,
the 5% late derate included.

Where the insertion went
------------------------

``scripts/clock_stages.tcl`` lists the cells from the clock pin to the
latest and the earliest register. On the committed flow's tree the latest
``clk`` register sat 4.21 ns from the pin:

.. code-block:: text

       0.008 ns  sg13g2_mux2_2    u_test_ctrl.u_core_mux.u_mux/A0
       0.710 ns  sg13g2_buf_16    clkbuf_0_core_root/A (net 2 loads, 1238 um)
       1.734 ns  sg13g2_lgcp_1    u_test_ctrl.g_group[2].u_core_gate.u_gate/CLK
       2.035 ns  sg13g2_buf_16    delaybuf_73_clk/A
       2.941 ns  sg13g2_buf_16    clkbuf_regs_2_clk/A
       3.929 ns  sg13g2_buf_16    clkbuf_leaf_99_g_bank[2].u_bank.clk_regs/A (net 7 loads, 1179 um)
       4.207 ns  sg13g2_sdfrbpq_1 g_dir[2].u_rx_lane.seq_expected[0]$_DFFE_PN0P_/CLK

The root mux drove 1.2 mm of wire to the builder's first buffer (0.7 ns).
The builder's latency balancing then delayed whole branches with chains of
``sg13g2_buf_16`` (339 delay buffers): eight of them sat between group
gate 2 and its register tree, because the builder adds the SRAMs' internal
clock delay to their pins and balances the registers against it. Below the
synthesis clock gates, each gate's registers lay up to 1.6 mm apart, so a
gate fed a tree of its own of up to four levels, and 111 tree nets drove
more than eight loads (up to 16). A trial of the builder alone with the
balancing switched off (``-no_insertion_delay``) reached 3.59 ns with
2.19 ns of skew, so the balancing cost 0.6 ns and still left 1.28 ns.

The fix
-------

``flow/cts.tcl`` now builds every tree before the builder runs:

- Each synthesis clock gate is copied over its registers, at most four
  within 120 um (half perimeter) a copy, and the copy drives them without a
  buffer. A copy whose register pins and estimated wire exceed 28 fF is
  split once more (265 copies), since 136 registers behind such copies
  reached 167 ps of slew at the typical corner. Holding every copy to 80 um
  instead took 7,420 copies, and the extra tree loads made the latest
  register 0.12 ns later.
- Below each group gate the registers go into clusters of eight within
  80 um behind an ``sg13g2_buf_8``. The clusters, the gate copies and the
  SRAM clock pins then go into clusters of at most eight by location,
  level by level, each behind an ``sg13g2_buf_16``, until eight remain for
  the buffer beside the group gate. The lower two levels are held to 300
  and 900 um, since a count alone left clusters 2.5 mm across. Every group
  has four levels.
- The core mux sits amid the four group gates, an H trunk (a root buffer
  and two taps) feeds the gates, and ``clk`` and ``test_clk`` reach the
  mux through a buffer at the pin and repeaters 1.5 mm apart. The reset
  synchroniser and the test clock's other loads have buffers of their own,
  since their wires on the root and pin nets cost every group 0.3 ns and
  0.15 ns.
- The builder is then given only the test clock's pin net, which it leaves
  alone, and ``repair_design`` buffers the copies' enables and scan
  enables (2,123 buffers in 543 nets).

``flow/clock_balance.tcl``, sourced at the top of ``flow/post_cts.tcl``,
pads what the trees leave apart: the group gates to the latest group's
middle latency, the root registers to their tree's mean, and in the test
view the fabric mux's test input and the phase counter to the core tree.
Each pad is measured again and corrected, up to five rounds.

Figures
-------

Three variants ran on the same placement, each with ``make do-cts``: the
committed flow (the rebuilt tree database), ``tree2`` (gate copies
within 120 um, phase counter padded to the core mean) and ``tree4`` (the
committed settings: heavy copies split, phase counter held
within 0.5 ns of the latest core register).

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless marked)
     - Committed flow
     - ``tree2``
     - ``tree4``
   * - ``clk`` insertion, skew (func)
     - 2.931-4.207, 1.276 ns
     - 2.051-2.569, 0.518 ns
     - 2.119-2.613, 0.494 ns
   * - ``clk`` group skew (func)
     - 0.450-0.885 ns
     - 0.326-0.463 ns
     - 0.355-0.434 ns
   * - ``clk`` insertion, skew (func, fast corner)
     - 1.351-2.021, 0.670 ns
     - 0.977-1.241, 0.264 ns
     - 0.991-1.311, 0.320 ns
   * - ``hclk`` insertion, skew (func)
     - 1.791-1.876, 0.084 ns
     - 1.075-1.239, 0.164 ns
     - 1.075-1.239, 0.164 ns
   * - Shift groups, insertion and skew
     - 4.067-5.342, 0.450-0.885 ns
     - 2.450-2.968, 0.326-0.463 ns
     - 2.524-3.018, 0.355-0.434 ns (group 1 fails by 18 ps)
   * - Shift group 0, core and fabric
     - 4.067-4.576 and 4.548-4.607 ns
     - 2.450-2.914 and 2.542-2.706 ns
     - 2.524-2.879 and 2.652-2.816 ns
   * - ``test_clk`` in capture, insertion and skew
     - 0.754-5.342, 4.588 ns
     - 2.450-2.968, 0.518 ns
     - 2.502-3.018, 0.516 ns
   * - ``scripts/clock_report.tcl`` verdict
     - FAIL in every mode, at both corners
     - PASS in every mode
     - FAIL in shift and capture at the slow corner (3.018 ns), PASS elsewhere
   * - Clock nets over eight loads
     - 111 (up to 16)
     - 0
     - 0
   * - Clock-pin slew at the typical corner
     - 331 pins over 150 ps, worst 618 ps
     - 136 pins over 150 ps, worst 167 ps
     - 12 pins over 150 ps
   * - Hold buffers after the repair (func share)
     - 1,074 (0.66%)
     - 524 (0.33%)
     - 450
   * - Setup after the repair
     - WNS +0.051 ns
     - WNS -0.504 ns (phase counter to group gate 3's enable), +0.056 ns elsewhere
     - WNS -0.075 ns (the same path, one endpoint), met elsewhere
   * - Standard-cell area after the tree
     - 2.641 mm2 (130,517 cells)
     - 2.599 mm2 (131,830 cells)
     - 2.609 mm2 (132,140 cells)
   * - Tree stage time (``do-cts``)
     - 12 min 48 s on 8 threads
     - 37 min on 4 threads
     - 39 min on 1 thread

The fast corner and the remaining modes pass in both scripted variants;
the committed flow's fast-corner ``clk`` domain skew (0.670 ns) and every
test-mode figure at the slow corner fail.

The latest path of ``tree2`` in the functional mode (``tree4`` differs by
the split copies):

.. code-block:: text

       0.028 ns  sg13g2_buf_16    clk_repeater/A
       0.232 ns  sg13g2_mux2_2    u_test_ctrl.u_core_mux.u_mux/A0 (net 1 loads, 1087 um)
       0.483 ns  sg13g2_buf_16    core_trunk_root/A
       0.734 ns  sg13g2_buf_16    core_trunk_west/A (net 3 loads, 2420 um)
       0.944 ns  sg13g2_lgcp_1    u_test_ctrl.g_group[1].u_core_gate.u_gate/CLK
       1.171 ns  sg13g2_buf_16    core_group1_root/A
       1.485 ns  sg13g2_buf_16    core_group1_level3_4/A (net 5 loads, 2425 um)
       1.839 ns  sg13g2_buf_16    core_group1_level2_28/A (net 8 loads, 1609 um)
       2.112 ns  sg13g2_buf_16    core_group1_level1_207/A (net 8 loads, 851 um)
       2.282 ns  sg13g2_slgcp_1   _350197__copy13/CLK
       2.569 ns  sg13g2_sdfrbpq_1 u_queue_mgr.u_free_list.spill_cell[7]$_DFFE_PN0P_/CLK

Open items
----------

- The test modes miss the insertion limit by 18 ps in shift group 1 at
  the slow corner. ``test_clk`` enters at the west edge, 3.4 mm from the
  core mux, and its three repeaters cost 0.40 ns more than the 1.1 mm from
  ``clk``. Every test-mode latency is the functional one plus that
  difference, and a group tree needs four levels at a fanout of eight, so
  the scripts leave no more to take out here. A test-clock pin beside
  ``clk`` would remove most of it; that is a change to the pin plan.
- The phase counter's clock is delayed so that it stays within 0.5 ns of
  the latest core register in capture (``CTS_PHASE_LEAD_NS``), which also
  ends the shift-mode hold misses at the group gates' enables (-2.438 ns at
  sign-off in runs/008). The functional constraints time its paths to those
  enables from ``test_clk`` to ``clk`` in 5 ns, and the repair left
  -0.075 ns on group gate 3's enable. ``scan_mode`` holds the counter clear
  in that mode; a bound with ``set_max_delay -ignore_clock_latency`` in
  place of the clock relation, as for the ``hclk`` crossings, would take
  the path off. The constraints are unchanged here.
- Twelve registers behind gate copies of four still see 150 to 170 ps at
  the typical corner with placement parasitics (``CTS_GATE_LOAD_FF`` 28).
- All figures use the placement estimate of ``flow/clock_wires.tcl``
  (Metal4 and Metal5). The estimate was not calibrated against extraction:
  no sign-off SPEF of the routed tree existed while this run was made.
  ``scripts/clock_wire_check.tcl`` compares the two on a sample of clock
  nets (``WIRE_ODB``, ``WIRE_SPEF``) and gives the ratios for
  ``set_wire_rc``.
- Global routing of ``tree2`` (``flow/pre_global_route.tcl`` settings,
  60 extra iterations, zero overflow after 24, 17 min 38 s), timed with
  the router's parasitics at the slow corner in the same session:

  .. code-block:: text

      clk       core 0   5281 pins, 2.773-4.073 ns, mean 3.070 ns   (placement 2.051-2.514)
      clk       core 1   5481 pins, 3.006-4.342 ns, mean 3.797 ns   (placement 2.158-2.569)
      clk       core 2   5464 pins, 2.279-2.764 ns, mean 2.499 ns   (placement 2.171-2.496)
      clk       core 3   5479 pins, 2.200-2.797 ns, mean 2.440 ns   (placement 2.067-2.480)
      test_clk  every register  2.620-5.392 ns

  The east groups stay within 0.3 ns of the placement estimate, the west
  groups come out 0.7 to 1.8 ns later, so the tree misses both limits at
  global routing. The cause was not traced in this run. Runs/007 found the
  router's last congestion in the centre channel at the mouths of the
  channel between banks 1 and 2, where the trunk's root and west arm and
  group 1's upper levels run, and clock nets are held to Metal4 and Metal5.
  Next steps: trace the west nets' routes, and run the balance step again
  on the router's parasitics after global routing.
- The tree stage now takes 39 minutes on one thread, most of it in
  ``flow/clock_balance.tcl``, which times the whole design after each
  padding round.
- The gate copies add 5,910 ``sg13g2_slgcp_1`` cells; ``equiv``,
  ``structure`` and the scan checks have not run on the new netlist.
