First synthesis and class count
===============================

The whole RTL was synthesised with Yosys (read_slang, ``synth``, ``dfflibmap``
and the default ABC script) against the kit's slow standard-cell library, once
with ``NUM_CLASSES`` at 8 and once at 4. The SRAMs stay as black boxes, and no
scan, clock tree or repair is included.

.. list-table::
   :header-rows: 1

   * - ``NUM_CLASSES``
     - Cells
     - Flip-flops
     - Standard-cell area (um2)
   * - 8
     - 133,684
     - 27,602
     - 2,476,933
   * - 4
     - 106,566
     - 22,820
     - 2,052,077

The flow's own synthesis (``ABC_AREA``, whose script maps for delay) at 4
classes gives 133,380 logic cells, buffers and ties aside, 2.13 mm2 and
22,898 flip-flops (``build/flow/reports/.../synth_stat.txt`` of the second
placed run).

``NUM_CLASSES`` is set to 4, the value within 4 to 8 that comes nearest the
planned 32,000 instances. The design is 3.3 times that figure, and the
standard-cell area is twice the 1.0 mm2 that the plan assumed for the
floorplan.

Where the cells go
------------------

The unit benches' own trial syntheses (8 classes, before buffering) give the
shares below. The lanes' beat buffers, the queue manager's per-queue state and
the register map hold most of the flip-flops.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, each
     - Flip-flops, each
   * - Transmit lane (4)
     - about 5,000 to 5,500
     - 1,484
   * - Scheduler (4)
     - about 3,600 to 4,100
     - 385
   * - Buffer bank (8)
     - about 2,800
     - not counted
   * - Queue manager
     - about 24,700 (18,200 at 4 classes)
     - 4,652 (3,095 at 4 classes)
   * - Registers
     - about 9,200
     - 1,905

The receive lanes take the rest, about 1,900 flip-flops each, mostly their
two-entry-per-bank beat buffer (16 beats of 64 bits with cell number and meta)
and the list of the packet's cells kept for drops.

What follows
------------

The instance count is an open item. The size check of the sign-off allows
1.5 times the locked 64,000 cells, 96,000, against the flow's 133,380, so
``size`` is expected to fail until the lanes' buffers and the per-queue state
shrink.
The counts above were made by ``scripts/count_cells.sh 8`` and
``scripts/count_cells.sh 4`` on the RTL of commit ``fc9435e``. The flow's own
figures are in the placement records.
