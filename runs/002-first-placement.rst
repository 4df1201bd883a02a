First placement
===============

The first placed run took the RTL as it stood before the queue manager, the
receive lanes and the frame counter were finished for timing, with
``NUM_CLASSES`` at 8, through synthesis, floorplan and placement on 8 threads.
Timing is at the slow corner (1.08 V, 125 C) with ideal clocks, 5% derates,
the specification's uncertainty, scan flops and clock gates in.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 9 min 30 s
     - 163,049 logic cells, buffers and ties aside, 2.58 mm2, 27,460 flip-flops
   * - Floorplan
     - 6 min 16 s
     - die 6,559 x 1,874 um, SRAMs north R0 and south MX, 20 um keep-outs
   * - Global placement
     - about 38 min
     - weighted overflow 1.16, utilisation 51.0%
   * - Resize and detailed placement
     - 4 min 42 s
     -
   * - ``signoff run --early``
     - 6.5 min
     - sdc, constrained and exceptions pass in all three modes

.. list-table:: Placed timing, slow corner
   :header-rows: 1

   * - Mode and clock
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func, ``clk``
     - -1.236 (TNS -2,008 over 4,313 endpoints)
     - -0.610, before hold repair
   * - func, ``hclk``
     - +6.564
     - +0.447
   * - shift, ``shift_clk0`` to ``shift_clk3``
     - +9.16, +11.95, +13.85, +13.49
     - +0.445
   * - capture, ``test_clk``
     - +11.41
     - +0.445

Failing ``clk`` endpoints grouped by start and end unit:

.. code-block:: text

    -1.236     16  u_init -> u_queue_mgr
    -1.230   1440  g_dir[1].u_rx_lane -> g_dir[1].u_rx_lane.u_beat_buffer
    -1.187   2198  u_queue_mgr -> u_queue_mgr
    -1.061      8  g_bank[3].u_bank.u_side -> g_bank[3]
    -0.937     43  g_dir[1].u_rx_lane -> g_dir[1].u_rx_lane
    -0.723     20  u_slot_frame -> g_dir[2].u_rx_lane.u_beat_buffer
    -0.566     42  u_slot_frame -> g_dir[1]

Diagnosis: the queue manager's enqueue path (limit compare after the
arbitration, about 33 gate levels) and the receive lane's path from its word
head into the beat buffer (about 40 levels) are too deep; the single slot
frame counter reaches sixteen units across a die 6.5 mm wide; the side
SRAMs' outputs reach capture registers placed away from the pins. In the
test modes the only miss was the direct ``scan_in`` to ``scan_out`` path
(-1.575 ns), which exists until the chains are stitched.

Fixes that followed: ``NUM_CLASSES`` set to 4; a frame counter in every bank
and lane; the queue manager's enqueue offers and limits registered first, with
the per-queue compares in parallel and one-hot selects; the die sized from
the 4-class synthesis with a 1.55 allowance, since placement alone had
already reached 51% against the 52% target. The receive lane's depth and the
SRAM capture placement are still open.

The placement check hook failed twice in this run, each time discarding the
global placement: cells added by repair had no supply connection yet, and
the grid check traced cells not yet on rows. Both were fixed in the hook.
Checks not made in this run: clock tree, routing, hold repair.
