Gate-level shift_power miss at the end of shift
===============================================

``signoff``'s ``gatesim`` check on the final netlist of runs/014 passed 19
of its 20 runs. The ``shift_power`` run from the second random start
(``+verilator+rand+reset+2 +verilator+seed+2``) failed at the moment it left
scan mode. The same run passes on the synthesised netlist and on the RTL.
This record traces the failure to the bench's AHB response monitor, which
judged chain data that shift had left in the slave. The design and the RTL
are unchanged.

.. code-block:: text

    FIGURE shift_end_ns 347952
    BENCH FAIL shift_power: an ERROR response ended without its first cycle (hresp high, hreadyout low) (at 347952 ns, cycle 34795)
    SIGNOFF reset 347452.300 347952.300

Cause
-----

A scratch build, not committed, repeated ``signoff``'s build of the final
netlist with the same Verilator flags and bound a probe to the bench. It
printed the six flops of ``u_ahb_slave.state``, which synthesis encoded one
hot (bit 1 is ERROR_FIRST, bit 3 IDLE, bit 4 ERROR_SECOND), the slave's
clock behind ``u_test_ctrl.g_group[0].u_fabric_gate`` and the monitor's
samples. The run failed as before, at 347,952.3 ns.

.. list-table::
   :header-rows: 1

   * - Time (ns)
     - Event
     - ``scan_mode``
     - Slave clock
     - ``state[5:0]``
     - ``hresp``, ``hreadyout``
   * - 347,914.2
     - ``test_clk`` rises, group 0 shifts
     - 1
     - rises
     - 001111 to 110011
     - 1, 1
   * - 347,932.3
     - monitor sample, skipped in scan mode
     - 1
     - low
     - 110011
     - 1, 1
   * - 347,939.2
     - ``test_clk`` rises, gate of group 0 closed
     - 1
     - low
     - 110011
     - 1, 1
   * - 347,951.7
     - ``test_clk`` falls, the run leaves scan mode
     - 0
     - low
     - 110011
     - 1, 1
   * - 347,952.3
     - monitor sample, fails
     - 0
     - low
     - 110011
     - 1, 1

Shift left both ERROR states set at once, a state that no function cycle
reaches. ``hresp`` and ``hreadyout`` were therefore high together in both
samples. The monitor skipped every sample in scan mode but kept the last
one as the previous cycle, so the first sample after shift saw the second
half of an ERROR response with no first half. The slave clock did not move
between the two samples, and the slave reset (``u_fabric_reset``) stayed
high.

The failure needs two things. First, a monitor sample must fall in the
1 ns between the end of shift and the end of the run. The run leaves scan
mode on a falling ``test_clk`` edge, and only one in four of those edges
lies 0.6 ns before a sample. The second start took 5,457 test-clock cycles
to see ``rx<d>_ready`` in shift, against 5,444 to 5,447 at the other
starts, and that moved the end of shift onto such an edge. Second, the chain data in the
slave must show ``hresp`` and ``hreadyout`` high without the first-cycle
shape in the previous sample. That held in 10,110 to 10,374 of about 17,400
samples at every start, all but one inside scan mode. The synthesised
netlist has no chains, so its slave stays in IDLE through shift.

These were ruled out:

- No clock race. At seed 2 the slave clock's last edge before the failure
  was the shift at 347,914.2 ns, and at the end of shift both ``hclk`` and
  ``test_clk`` were low, so the root multiplexer made no edge.
- No register outside reset. The slave's state flops are reset by
  ``u_fabric_reset``, and after 2,000 shifts of each group every chain flop
  holds ``scan_in`` data. The random start changes that data because it
  reseeds ``$urandom``.
- No netlist fault. The other 19 runs of the final netlist pass, the
  equivalence check proved it equal to the synthesised netlist, and the
  state at fault is one that only shift can load.

Fix
---

The monitor in ``tb/ftm_tb_ahb_monitor.svh``, moved out of
``tb/ftm_tb_ahb.svh`` unchanged, now clears a flag at any sample in scan
mode and sets it again at a sample with ``hresetn`` low. It judges the
response shape only while the flag is set. The flag starts set, so the
runs that never enter scan mode are judged as before.

``tests/cases/bench/error_shape_after_shift.sh OUT_DIR [MONITOR]`` runs a
small bench with three traces on the monitor. ``shift_exit`` replays the
slave at seed 2, then resets the bus and gives a whole ERROR response, and
must pass. ``missing_first`` and ``missing_first_after_shift`` lose the
first ERROR cycle in function and after a shift and a reset, and must fail.
The monitor of commit ``bb84143`` fails ``shift_exit``:

.. code-block:: text

    error_shape: shift_exit FAIL, expected PASS
    BENCH FAIL shift_exit: an ERROR response ended without its first cycle (hresp high, hreadyout low) (at 309.0 ns)
    error_shape: missing_first_after_shift FAIL, expected FAIL
    BENCH FAIL missing_first_after_shift: an ERROR response ended without its first cycle (hresp high, hreadyout low) (at 309.0 ns)

The fixed monitor passes ``shift_exit`` and fails ``missing_first`` at
209.0 ns and ``missing_first_after_shift`` at 509.0 ns, the lost cycle
itself.

Results
-------

The final netlist was rebuilt from ``signoff``'s ``flat.sv`` and
``models.sv`` of runs/014 with its flags, on two threads (``make -j 2``,
``--output-groups 2``). Each run took one thread.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Runs
     - Before (``bb84143``)
     - After (``eafd3c5``)
   * - ``shift_power`` on the final netlist, seed 2
     - failed at 347,952 ns
     - passed, chains stitched, ready after 5,457 test-clock cycles
   * - ``shift_power`` on the final netlist, seeds 1 and 3 and all ones
     - passed
     - passed
   * - ``resets`` and ``registers`` on the final netlist, seed 2
     - passed
     - passed, logs unchanged
   * - ``signoff run ... --only design,bench -j 2`` (RTL)
     - PASS
     - PASS, 15 of 15 items
   * - ``tests/cases/bench/error_shape_after_shift.sh``
     - ``shift_exit`` failed
     - all three traces as expected

Not checked
-----------

``signoff run ... --only gatesim`` did not run again, since this worktree
has no routed database. Its other 16 runs of the final netlist and the
synthesised netlist's 20 runs never enter scan mode, where the monitor is
unchanged.

The lane monitors skip samples in scan mode in the same way. They judged
nothing after shift here because the run ends 1 ns after it. A test that
goes on after shift without a core reset would meet the same problem.

At seed 1 the run left scan mode with ``hclk`` high. The multiplexer
``u_test_ctrl.u_fabric_mux`` then raised the slave's clock at 347,701.7 ns
without an ``hclk`` edge, and the slave state moved from 100110 to 111011.
This is the mode change of the kit multiplexer in the RTL, and the
specification does not say that ``scan_mode`` changes only with the clocks
stopped.
