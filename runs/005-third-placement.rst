Third placement
===============

Two changes went into this run. Synthesis now gates the clocks of enabled
registers, and the RTL registers every signal that crosses the die between
the banks, the lanes, the queue manager and the schedulers.

Clock gating
------------

The flow runs its own synthesis script (``flow/synth.tcl``). It inserts one
``sg13g2_slgcp_1`` for each set of at least eight flops that share an
enable, which removes the enable multiplexer in front of each of them. A
trial run (``cg1``) took the RTL of commit ``2c061b8`` through placement
with it on 4 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second placement
     - With clock gating
   * - Logic cells, buffers and ties aside
     - 133,380
     - 96,298
   * - Clock gates
     - 0
     - 674
   * - Logic area after synthesis (mm2)
     - 2.13
     - 1.79
   * - Placed ``clk`` WNS (ns)
     - -2.149
     - -1.704 (297 failing endpoints)

The flow's stock ABC script gave 98,821 cells on the same RTL, more than
the area script's 96,298, so ``ABC_AREA = 1`` stays.

RTL changes
-----------

- Each bank computes the owner's codeword and the best local request's
  codeword in parallel and picks one with the owner's valid as the last
  select; the owner one-hot register is kept in five copies, and the
  initialisation pass and the scrubber send their requests from registers.
- The queue manager sends the dequeued packet to the transmit lane from
  registers, two cycles after ``deq_valid``, and reads the pending-link
  table in the cycle the packet leaves. The transmit lane returns the link
  from registers and holds ``pkt_ready`` low for two cycles after a grant.
- Each scheduler holds its direction's ``CAPACITY``, ``SHARE`` and
  ``BUCKET`` tables, written and read through a registered port from the
  register block, so that nothing pulls the schedulers to the west end.

Result
------

The RTL of commit ``46240ed`` went through synthesis, floorplan and
placement on 8 threads in 30 minutes (global placement 21). Timing was read
on ``3_place.odb`` by ``scripts/timing_summary.tcl``: slow corner, ideal
clocks, placement parasitics, 5% derates, the mode SDC.

.. code-block:: text

    timing freesia_tm_func clk: WNS -0.250 ns, TNS -0.9 ns, 7 failing endpoints
    timing freesia_tm_func hclk: WNS 7.672 ns, TNS 0.0 ns, 0 failing endpoints
    timing freesia_tm_func   -0.250     4  g_dir[0].u_scheduler -> u_queue_mgr
    timing freesia_tm_func   -0.131     3  g_dir[0].u_scheduler -> g_dir[0].u_rx_lane.u_cell_list
    timing freesia_tm_shift shift_clk0 .. shift_clk3: 0 failing endpoints
    timing freesia_tm_shift test_clk: WNS -1.558 ns, 16 failing endpoints (scan_in to scan_out)

.. list-table::
   :header-rows: 1

   * - Figure
     - Second placement
     - Third placement
   * - Logic cells, buffers and ties aside
     - 133,380
     - 100,061
   * - Die (um)
     - 6,461 x 1,846
     - 6,251 x 1,786
   * - ``clk`` WNS (ns)
     - -2.149
     - -0.250
   * - ``clk`` TNS (ns)
     - -261.3
     - -0.9
   * - Failing ``clk`` endpoints
     - 438
     - 7
   * - ``hclk`` WNS (ns)
     - +6.075
     - +7.672

``clk`` is within the 5% bar of -0.5 ns. The seven remaining endpoints all
start at one register: flat synthesis merged the ``init_done`` sampling
registers of every unit into ``g_dir[0].u_scheduler.init_seen``, which then
drives the whole die. The test modes fail only on the direct ``scan_in`` to
``scan_out`` paths, since this run had no chains; the next run stitches
them after global placement.

Not checked here: hold (repaired after the clock tree), the receive lane's
later RTL (merged after this run started), routing.
