Mutants
=======

The first mutant run with the passing bench stopped before drawing a mutant:
with no mutant on, five runs failed on the RTL as Yosys reads it, while all
passed on the RTL as Verilator reads it.

.. code-block:: text

    ERROR mutants      0 of 1 items passed, 138 s
    error run: with no mutant on, run test=mixed of freesia_tm_tb does not
    pass on the RTL as Yosys reads it: BENCH FAIL mixed: tx 1 delivered
    packet ac00002d, which is expected on tx 0 class 6 from lane 3

The transmit lane's unit bench, run on the lane as Yosys writes it out,
showed the cause: the second cell of every multi-cell packet was read from
the wrong address. The lane wrote each descriptor byte with a variable-base
part select (``descriptor_now[8*beat +: 8]``). Yosys writes this out as a
shift by a negated offset, which Icarus evaluates as intended and Verilator
evaluates out of range, so only the first byte of the link arrived. A loop
over the eight beats with constant selects gives the same logic with no
shifter, and every run then passed on both readings.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - Bench as first written
     - 20 of 30
     - 17 of 20 or better (passed)
   * - With tests for the survivors (tests of commit ``72ac072``)
     - 26 of 30
     - 18 of 20
   * - After the queue manager's timing changes moved the draw (commit ``8a6b12a``)
     - 25 of 30
     - 19 of 20

The last run misses the bar over all modules by one mutant. Its survivors
are those of the run before, except that the receive lane's capture of a
finished packet's check bytes (``finished_hit`` inverted for lane 0) is
survived again; the 81-byte backlog added for it did not catch it. The
survivors of the second run and why each survives:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Reason
   * - Receive lane cell list never full (lane 2)
     - The list holds 40 entries; legal traffic reached 34 at most.
   * - Pending-link table entry 7 never answers a lookup
     - The table held at most four entries in any run, since the queue
       manager gets every slot that an owner leaves.
   * - Bank 6 side-write issue flag without reset
     - Loaded every cycle from a value that is 0 during reset, and read only
       with the valid flag, which is reset.
   * - Bank 4 data SRAM read enable stuck at 1
     - Write-through changes only the SRAM output during writes, which no
       register samples.
   * - Link-table rotation start (control)
     - Changes only the order of pending writes.
   * - Receive lane beat buffer ``current`` (control)
     - Not analysed; the control bar was met.

The first two need traffic that the ports cannot produce in a short run; the
other four change nothing that an output shows.
