Clock trees by script
=====================

This run rebuilt the clock trees of the placement in ``3_place.odb`` of flow
commit ``c5edb7d`` (frozen RTL ``0af782e``) with the scripts of branch
``tree``, and compared them with the committed flow's tree on the same
placement. Every figure is from ``scripts/clock_report.tcl`` or
``scripts/clock_stages.tcl`` with placement parasitics at the slow corner,
5% derate included, unless a line says otherwise.

Where the insertion went
------------------------

``scripts/clock_stages.tcl`` prints the cells from the clock pin to the
latest and the earliest register. On the committed flow's tree (the lead
build's ``4_cts.odb``) the latest ``clk`` register sat 4.21 ns from the pin:

.. code-block:: text

       0.008 ns  sg13g2_mux2_2   u_test_ctrl.u_core_mux.u_mux/A0
       0.710 ns  sg13g2_buf_16   clkbuf_0_core_root/A (net 2 loads, 1238 um)
       1.734 ns  sg13g2_lgcp_1   u_test_ctrl.g_group[2].u_core_gate.u_gate/CLK
       2.035 ns  sg13g2_buf_16   delaybuf_73_clk/A
       2.941 ns  sg13g2_buf_16   clkbuf_regs_2_clk/A
       3.929 ns  sg13g2_buf_16   clkbuf_leaf_99_g_bank[2].u_bank.clk_regs/A (net 7 loads, 1179 um)
       4.207 ns  sg13g2_sdfrbpq_1 g_dir[2].u_rx_lane.seq_expected[0]$_DFFE_PN0P_/CLK

FIGURES
