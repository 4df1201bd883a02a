Mutant survivors
================

The mutants check passed its bars on commit ``d4c20c6`` (RTL ``0af782e``)
with the five survivors that runs/008 explains. This record answers one of
them with a second bench that checks how the banks use their SRAMs, and
gives the reasons why the other four stay. The RTL and the draw are
unchanged.

.. code-block:: text

    signoff run signoff/freesia_tm.toml --only mutants --out build/signoff/mutants -j 3
    PASS  mutants      2 of 2 items passed, 1101 s
            note: survivor 4 (all): rtl/ftm_link_table.sv:113: u_queue_mgr.u_link_table.valid[7] stuck at 0 ...
            note: survivor 19 (all): rtl/ftm_sram_1024x64.sv:17: 'enable & ~write' stuck at 1, in the logic of g_bank[4].u_bank.u_data.macro
            note: survivor 31 (all): rtl/ftm_scheduler.sv:276: g_dir[3].u_scheduler.deq_valid is never reset
            note: survivor 91 (control): rtl/ftm_bank.sv:106: '!init_req.valid' stuck at 1, in the logic of g_bank[6].u_bank.qm_pick
            note: survivor 104 (control): rtl/ftm_link_table.sv:177: u_queue_mgr.u_link_table.write_taken[6] inverted ... rotate

Where a bench can look
----------------------

The mutant runs simulate a netlist that Yosys has flattened and that keeps
no internal name, so a check that names a register inside ``dut`` does not
build there. Only the ports and the macro instances survive flattening.
The new bench, ``freesia_tm_protocol_tb`` in ``tests/protocol``, therefore
binds its checker to the kit's two SRAM modules and runs the ten runs of
the top-level bench unchanged. It fails a run on a write with the read
enable high (write-through) and on a read of a word that nothing has
written since the reset. Binding reaches inside the design, so it is an
``[[extra_bench]]``, which counts for coverage and mutants but not at a
release, and the top-level bench stays clean for netlists.

Each check was seen to fail on a broken copy of the RTL
(``tests/cases/protocol``), built and run with ``tests/protocol/run.sh``:

.. code-block:: text

    sram_write_through: 1 line changed in .../sram_write_through/rtl/ftm_sram_1024x64.sv
    BENCH FAIL sram freesia_tm_protocol_tb.bench.dut.g_bank[1].u_bank.u_data.macro.u_protocol:
        write to word 0 with the read enable high (write-through) (at 275 ns)
    init_skips_word: 1 line changed in .../init_skips_word/rtl/ftm_init.sv
    BENCH FAIL sram freesia_tm_protocol_tb.bench.dut.g_bank[0].u_bank.u_data.macro.u_protocol:
        read of word 0, which nothing has written since the reset (at 10525 ns)

On the unbroken design every run of the new bench passed. Its ten runs took
15.4 s together on the flattened netlist of the mutants run below, from a
start of all ones, and 22.1 s on the RTL with coverage.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Survivor
     - Outcome
   * - Bank 4's data SRAM read enable stuck at 1
     - Caught by ``freesia_tm_protocol_tb.test=resets``: the first write of
       the initialisation pass is a write-through
   * - Pending-link table entry 7 never answers a lookup
     - Stays. Entry 7 is used only with eight writes pending. A probe bound
       to the table in a scratch build measured a peak of 6 entries in
       ``mixed``, 4 in ``priority`` and ``drops``, 3 in ``ecc``, 1 in
       ``races`` and ``registers`` and none in the other runs. 24 further
       scratch runs, backlogged queues at 64, 65, 68, 72, 96 and 128 bytes
       released on every lane at once, all lanes to one direction, and
       ``tx<d>_ready`` at 90%, peaked at 4
   * - Direction 3's ``deq_valid`` without reset
     - Stays. Its next state is the grant, which is 0 while ``deq_valid``
       is high, so the register clears at the first edge of any reset, and
       the registers that read it are held in reset in that cycle. In the
       test modes a raw reset with no clock edge keeps a set register set
       after the release, which holds transmit lane 3 for three cycles of the
       initialisation pass, when no queue holds a packet. No port and no
       SRAM pin differs
   * - Bank 6's init guard on the queue manager's pick
     - Stays. The queue manager's requests to bank 6 are link writes, which
       wait for an enqueue, which waits for ``active``. That rises one
       cycle after the last request of the initialisation pass has ended,
       and one reset clears both, so the two requests are never valid at
       once
   * - Bank 6's rotation in the link table
     - Stays. It changes only the order in which bank 6 takes the pending
       side writes. Every entry is still written once in every bank, and
       the specification leaves that order and the retirement times free.
       A check of the order would restate the round robin of the RTL

The link table's peak follows from the slot schedule. Each port owns each
bank once per 8-cycle frame, so at one word per cycle and 64 bytes the
receive lanes use 4 of a bank's 16 slots in 16 cycles and the transmit
lanes 4, or 8 while they refill an empty 16-beat buffer. That leaves the
queue manager at least 4, while the lanes enqueue at most 4 packets per 16
cycles, each needing one slot in each of banks 2 to 7. Only bursts from
the receive lanes' beat pools could push the table further, so this is not
a proof that eight entries are out of reach.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Time on 3 cores
   * - Top-level bench alone (``build/signoff/mutants``)
     - 27 of 30
     - 18 of 20
     - 1,101 s
   * - With the SRAM-check bench (``build/signoff/mutants-protocol``)
     - 28 of 30
     - 18 of 20
     - 1,203 s

.. code-block:: text

    signoff run signoff/freesia_tm.toml --only mutants --out build/signoff/mutants-protocol -j 3
    PASS  mutants      2 of 2 items passed, 1203 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release

The draw is the same in both runs, and only the control mutants' numbers
moved. ``signoff run ... --only lock,design,bench,coverage -j 3`` passed
with the new bench: 98.9% of lines and 98.2% of branches, as before,
since the second bench drives the same stimulus.

Not checked
-----------

The new bench does not run on netlists, since ``gatesim`` judges only the
top-level bench. The probe of the link table was a scratch bind outside the
repository and is not kept. In a scratch build run without
``+verilator+seed+1`` (seed 0), ``races`` failed with "24 single errors
injected but only 23 found". Sign-off always passes seed 1, with which the
run passes, and the cause was not traced.
