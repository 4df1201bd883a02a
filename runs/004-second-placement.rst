Second placement
================

The second placed run took the RTL of commit ``8a6b12a`` (four classes, the
frame counter in every bank and lane, the shortened queue manager) through
synthesis, floorplan and placement with ``make place`` on 8 threads. Timing
was read on ``3_place.odb`` at the slow corner (1.08 V, 125 C) with ideal
clocks, placement parasitics, the committed mode SDC, 5% derates and the
specification's uncertainty, with scan flops and clock gates in.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 6 min 22 s
     - 133,380 logic cells, buffers and ties aside, 2.13 mm2, 22,898 flip-flops
   * - Floorplan, macros, rows, grid
     - 1 min 21 s
     - die 6,461 x 1,846 um (3.5:1), core 11.61 mm2
   * - Global placement
     - about 41 min
     - timing and routability driven
   * - Resize and detailed placement
     - about 3 min
     - utilisation 46.6% (cells 2.66 mm2, macros 2.75 mm2)

The first attempt of this run stopped in the placement check: the 20 um gap
between a bank's two SRAMs kept short rows whose Metal1 followpins no strap
reached.

.. code-block:: text

    [ERROR PSM-0069] Check connectivity failed on VSS.
    check_place: FAIL grid of VSS: PSM-0069

Rows are now cut a halo around every SRAM (``flow/tapcell.tcl``), and the
run above is the second attempt.

.. list-table:: Placed timing, slow corner
   :header-rows: 1

   * - Mode and clock
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func, ``clk``
     - -2.149 (TNS -261.3 over 438 endpoints)
     - -0.592, before hold repair
   * - func, ``hclk``
     - +6.075
     - +0.444
   * - shift, ``shift_clk0`` to ``shift_clk3``
     - +8.675, +10.151, +12.193, +11.283
     - +0.403 worst
   * - capture, ``test_clk``
     - +10.925
     - +0.403

The test modes miss only on the direct ``scan_in`` to ``scan_out`` path
(-1.622 ns), which stays until the chains are stitched.

Failing ``clk`` endpoints grouped by start and end unit:

.. code-block:: text

    -2.149     81  g_dir[0].u_tx_lane -> g_bank[1]
    -1.796     57  u_queue_mgr -> g_dir[0]
    -1.232     54  g_dir[0].u_tx_lane -> g_bank[3]
    -1.099     64  g_dir[0].u_tx_lane -> u_queue_mgr
    -1.049      3  g_bank[5].u_bank -> g_bank[5]
    -1.017      9  u_scrubber -> g_bank[7]
    -0.730     21  g_dir[0].u_rx_lane -> g_dir[0].u_rx_lane
    -0.704     39  g_bank[0].u_bank -> g_bank[0]

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement (8 classes)
     - Second placement (4 classes)
   * - Logic cells
     - 163,049
     - 133,380
   * - ``clk`` WNS (ns)
     - -1.236
     - -2.149
   * - ``clk`` TNS (ns)
     - -2,008
     - -261.3
   * - Failing ``clk`` endpoints
     - 4,313
     - 438
   * - ``hclk`` WNS (ns)
     - +6.564
     - +6.075

Diagnosis
---------

The queue manager's and the receive lanes' deep paths are gone, and the
failing endpoints fell tenfold, but the worst path is new. It starts at
transmit lane 0's request valid, in the south-west, crosses to bank 1 in the
north strip (a 1.28 ns net), and there decides whether the queue manager,
AHB or the scrubber gets the slot, which selects 64 data bits and feeds the
encoder before the issue register: 11.46 ns against 9.31. The placement
picture (``runs/placement.png``) shows why the second group is long too: the
queue manager sits east of centre while transmit lane 0 is at the west end,
and the four schedulers sit at the west end next to the registers, pulled
there by their rate tables, instead of beside their transmit lanes.

What follows: move the slot decision off the lane-to-bank wire (register the
owner's request at the bank, or announce slot use a cycle ahead), keep each
scheduler's rate tables in the scheduler, and place the queue manager and the
schedulers by region. Hold is not repaired before the clock tree; the flow
does that later. The bar of -0.5 ns for ``clk`` at placement is not met.

Not run here: the clock tree, routing and the full sign-off.
