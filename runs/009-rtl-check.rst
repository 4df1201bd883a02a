RTL check and merged flip-flops
===============================

The ``rtl`` check failed on the routed database of runs/008. This record
finds the cause on the synthesised netlist, changes ``flow/synth.tcl`` and
shows the check passing on the new synthesis. The RTL is unchanged
(``0af782e``). No layout was built from the new synthesis yet.

How the netlists were judged
----------------------------

Each synthesis ran the flow's ``synth`` stage in a build folder of its own
on one or two threads, 5 to 8 minutes each. ``rtl`` reads the final
netlist from ``files.odb``, so a configuration outside the repository gave
it the stage's ``1_synth.odb`` and ran ``signoff run ... --only rtl``. The
committed synthesis (flow ``c5edb7d``) gave 95,266 logic cells, as in
runs/008, and the check failed as it did on the routed database:

.. code-block:: text

    FAIL  rtl          5 of 6 items passed, 1768 s
            fail registers: 4967 of 23049 registers' next states differ from the RTL:
                 g_bank[0].u_bank.data_enable, g_bank[0].u_bank.data_write, ...
            note: 321 registers of the RTL have no partner: ...
            note: 92 registers of the final netlist have no partner: ...

You can therefore study the check on a synthesis in about 40 minutes, with
4.3 GB of memory, instead of a routed pass.

Cause
-----

Yosys ``opt_merge`` joins flip-flops that have the same next state, clock
and reset, whatever their names. The RTL has several such pairs across
registers of different names:

- A bank's owner register is ``BANK - frame - 1``. In bank 0 its bit 0 has
  the next state ``!frame[0]`` and resets to 0, exactly like bit 0 of the
  bank's frame counter. The netlist kept one flip-flop,
  ``g_bank[0].u_bank.owner[0]``, driving the net ``g_bank[0].frame[0]``.
  Banks 0, 2 and 6 lost a frame counter bit this way, and banks 1, 3, 4 and
  5 an owner bit.
- The transmit frame counters of directions 0 and 2 were joined to bits of
  their lanes' tag pipelines, whose first stage was itself joined to
  ``cell_plan`` and ``request_valid``.
- ``u_queue_mgr.active`` was joined to ``g_dir[0].u_scheduler.init_seen``,
  and the initialisation pass's eight per-bank request words to one.

The check pairs registers by name and then groups the unpaired ones by
their behaviour. A register that a merge took away has no partner, so the
registers that read it look different in the proof. The check then took
the owner, frame and one-hot owner vectors of banks 0, 2 and 6 for a
recoded state machine, whose codes it could not match (``differs
registers g_bank[0].frame`` in ``points.txt``). The check's source keeps
its guesses for merged copies only if every such group matches, so with
these groups failing it kept none, and every register that the copies feed
was reported: 348 points differ and 4,619 differ only through registers
with no partner.

Keeping only the frame counters apart removed the bank points and left
4,456, now led by the queue manager (``u_queue_mgr.enq_target`` and its
neighbours, which read ``active``). Keeping only the owner registers apart
made it worse (5,027), since each frame bit with an owner twin was then
taken into the owner register. Both trials point at the merges as a whole rather than at one
unit.

Fix
---

``flow/synth.tcl`` now marks the flip-flops with ``keep`` before the
coarse passes and takes the mark off after flip-flop mapping. Two kept
cells are never merged, while constant flip-flops are still removed and
enables are still found for clock gating (654 gates, as before). The
clean-up after ABC then removes the flip-flops that nothing reads. Cells
that the RTL keeps itself are left as they are.

Keeping every flip-flop apart passed ``rtl`` but gave 96,345 logic cells,
over the ``size`` limit of 96,000, and a larger die. Of its 213 extra
flip-flops, 156 are the initialisation pass's request copies. These are
copies of one register, which the check pairs by behaviour once nothing
else is merged, so the mark leaves them out. The committed script gives a
netlist byte-identical to the one judged by these two runs:

.. code-block:: text

    PASS  rtl          7 of 7 items passed, 1531 s
            pass registers: 22606 of 23248 registers' next states proved equal to the RTL
            pass clocks: 22032 of 22032 registers' clocks and edges proved equal to the RTL
            pass macros: 3040 of 3040 macro inputs proved equal to the RTL
            pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
            note: not a full proof: 642 of 70543 compare points rest on 20000 random cycles
                  (g_bank[0].u_bank.rsp[0], g_bank[0].u_bank.rsp[10], g_bank[0].u_bank.rsp[11] and 639 more)
    PASS  size         2 of 2 items passed, 54 s

The 642 points are 597 bits of the banks' response registers and 45 of
their side write data, which the proof leaves undecided.

Results
-------

Logic cells leave out buffers and ties, as ``size`` counts them, and logic
area is the floorplan script's figure, from which the die is sized.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Flip-flops
     - Logic cells
     - Logic area (um2)
     - Die (um)
     - ``rtl``
   * - committed (``c5edb7d``)
     - 22,003
     - 95,266
     - 1,788,262
     - 6181.0 x 1766.0
     - FAIL, 4,967 of 23,049 differ, 321 and 92 without partner
   * - frame counters kept
     - 22,003
     - 95,753
     - 1,792,774
     - 6181.0 x 1766.0
     - FAIL, 4,456 of 23,109 differ, 316 and 84 without partner
   * - owner registers kept
     - 22,003
     - 95,320
     - 1,789,187
     - 6181.0 x 1766.0
     - FAIL, 5,027 of 23,052 differ, 355 and 129 without partner
   * - every flip-flop kept, unused ones too
     - 22,499
     - 96,692
     - 1,820,440
     - 6209.0 x 1774.0
     - PASS, 22,603 of 23,269 proved, 666 points on random runs
   * - no flip-flop merged
     - 22,216
     - 96,345 (``size`` fails)
     - 1,806,052
     - 6195.0 x 1770.0
     - PASS, 22,556 of 23,241 proved, 685 points on random runs
   * - request copies merged (this change)
     - 22,059
     - 95,701
     - 1,793,032
     - 6181.0 x 1766.0
     - PASS, 22,606 of 23,248 proved, 642 points on random runs

The change costs 56 flip-flops (20 tag pipeline bits, 12 queue manager
request bits, 10 owner and frame bits, 12 scheduler and transmit lane
bits and 3 others, less one initialisation request bit), 435 logic cells
and 4,770 um2 of logic area (0.27%). The die stays at 6181.0 x 1766.0 um,
so the supply taps stay where they are.
Keeping the frame counters alone, with the same flip-flop count, gave 487
logic cells more, so ABC's mapping moves the cell figure by some hundreds
for small changes. ``size`` now has 299 cells to spare, against 734 before.

What was not checked
--------------------

- No layout was built from the new synthesis, so the routed database of
  runs/008 still fails ``rtl``. The scan chains grow by about 4 flip-flops
  each.
- ``gatesim`` passed on the new synthesised netlist (20 of 20 items,
  876 s, the same netlist standing for the final one). ``equiv`` and the
  scan tests need a layout and were not run.
- The two SRAM clock inputs (``A_CLK`` of banks 1 and 5) that ``rtl`` and
  the one-piece ``equiv`` run reported on the routed database of runs/008
  were not examined. The synthesised netlists match all 3,040 macro inputs.
- The check's ``read_verilog`` reading of the RTL stops at
  ``rtl/ftm_pkg.sv`` line 92, so it compares with the ``read_slang``
  reading alone.
