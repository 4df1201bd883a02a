Freesia-TM design review
========================

The plan was reviewed before design work, with only the requirements and
the plan as input. Each finding below was shown with a failing case, and
the plan was changed as stated. Cases 10 to 13 came from a second review of
the plan, also made by working cases through it, and changed the descriptor
layout and the free list before the RTL was written. The last column names
the bench run (by its ``+test`` name), script or model run that covers each
case, and what it does not cover yet.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Link updates overloaded their banks. With one code over data and
       meta, each next-packet update was a read-modify-write in two banks.
       At 64 bytes with one packet waiting per queue those banks used 8 of
       8 slots per frame, so scrub and AHB diagnostic reads starved, and at
       68 bytes a lane reached about 71% of line rate
     - High
     - The update writes only the side SRAM, and the bank derives the new
       check byte from the old one, which the receive lane passes with the
       enqueue. Next-packet fields live in first cells, outside bank 0. A
       short last cell writes only its data beats. The specification gives
       the slot budget per bank at 64 bytes and at the worst length
     - ``doc/slot_budget.tcl``, ``workload`` (64 bytes at line rate with
       diagnostic reads while SCRUB_WORDS advances), ``mixed`` (68-byte
       packets with diagnostic reads while SCRUB_WORDS advances, and a
       68-byte backlog with at least 78% of the words at every transmit
       port and reads of bank 1 within 200 cycles)
   * - 2
     - Free-list refill was too slow. One pop per link read gave one cell
       per 6 cycles against 0.25 to 0.47 cells per cycle needed, so after
       a drain the cache emptied and a third of the packets were dropped
       with over 900 cells free
     - High
     - The free list is threaded in blocks. One read of a carrier's word
       gives six free cells, and one write stores as many
     - ``drops`` (a full buffer drops only with fewer than 32 cells free,
       then a drain and all four lanes to one direction at 64 and 68 bytes
       with no drop), ``model/murphi/run.sh`` (message model)
   * - 3
     - Unwritten SRAM was scrubbed. A random word decodes as a double error
       about two times in three, so the first pass raised ``irq`` on a
       healthy memory, and four-state simulation drove X into the counters
     - High
     - The initialisation pass writes a valid codeword to every word after
       each core reset and builds the free list. Receive lanes hold ready
       low and error counting starts only after it
     - ``tests/fourstate/run.sh``, ``resets`` (counters and IRQ_STATUS
       read zero after the pass), ``registers`` (counters zero after the
       pass)
   * - 4
     - A scrub write-back overwrote newer data. The scrubber read a word,
       a lane wrote a new beat there, and the corrected old word landed
       later as a valid codeword. The same race erased a fresh link
     - High
     - The bank drops a scrub write-back when any other write to the same
       address was selected after the scrub read. The scrubber keeps one
       word per bank between read and write-back, since the pipeline model
       showed that a second read of the same address re-arms the check
     - ``model/murphi/run.sh`` (``pipeline``, ``pipeline_scrub_reread``),
       ``races`` (SCRUB_INTERVAL 0 under traffic with single errors
       injected, no double error counted)
   * - 5
     - A link write raced the dequeue. A lane read a packet's link before
       the write landed and the queue lost every later packet. A read
       between the two link words saw a mixed link, and a write landing
       after the cell was freed overwrote new data
     - High
     - Every link write stays pending until all its bank writes are
       selected. A dequeue takes the new head from a pending entry. A cell
       with a pending write is held when freed
     - ``model/murphi/run.sh`` (message and pipeline models), ``races``
       (single-packet queues with ``tx<d>_ready`` random, and the join
       sweep)
   * - 6
     - A double error on a link broke a list. On the free-list head it
       handed out a live cell twice or stranded about 1,000 cells, and on a
       packet link it lost the rest of the queue
     - High
     - Each link has two copies in different banks, and a reader follows
       the copy that decodes clean. With both flagged the list ends there,
       the loss is counted and ``irq`` is raised. Unreachable cells return
       only with a reset, a limit that the specification states
     - ``ecc`` (double errors injected into one and into both copies of a
       next-cell link and of a next-packet field), ``model/murphi/run.sh``
       (``messages_faults``)
   * - 7
     - Shaper rates waited for a strobe. After a core reset with the modem
       already at profile 5, the shapers ran at reset rates until the next
       change
     - Medium
     - The rate update also runs when the initialisation pass ends and on
       a write to the rate tables
     - ``priority`` (profile 5 held through the core reset with no strobe,
       rate measured at the port). Not covered yet: a rate-table write
       during an update
   * - 8
     - A shift group spanned two unbalanced trees. Core flops of a group
       had about 2.45 ns of insertion and ``hclk`` flops about 1.1 ns, a
       1.3 ns skew against 0.6 ns, and a chain end on an ``hclk`` flop
       missed the port window
     - Medium
     - In the test modes both trees are built to one insertion target,
       with the ``hclk`` tree padded. Chain ends lie in the core domain
     - ``scripts/clock_report.tcl`` (``make clock-report``) measures skew
       and insertion per domain and per shift group in every mode at the
       slow and fast corners
   * - 9
     - Hold and instance counts were low. SRAM data pins need 1.05 to
       1.09 ns of hold at the slow corner, about two delay cells a pin, and
       fanout trees on clock, scan enable and reset add about 6,000
       instances after synthesis
     - Medium
     - Hold is budgeted at 1.1 ns on data pins and the masks are tied high.
       The class count is set on the synthesised count and the final count
       is reported beside it
     - ``scripts/count_cells.sh`` for the synthesised count, and
       ``scripts/hold_share.tcl`` (``make hold-share``) for the hold-buffer
       share in every mode
   * - 10
     - Links in bank 1 with 73- to 80-byte packets. Such a packet's last
       cell fills banks 0 and 1, which then carry 6.74 lane slots per frame.
       A link copy there adds 1.68 writes, 8.42 of 8 slots, so the queue
       manager falls behind and the scrubber starves
     - High
     - Next-packet fields are placed in banks 2 to 7 only
     - ``doc/slot_budget.tcl``, ``mixed`` (73-byte backlog at line rate
       with reads of bank 1 within 200 cycles). Not covered yet: 80-byte
       packets
   * - 11
     - A link read half old and half new after the pending entry retires.
       With the entry checked when the lane's answer arrives, the entry can
       retire between the lane's reads of two link words, and the queue
       manager takes the lane's mixed answer as the new head
     - High
     - The queue manager decides in the cycle in which the packet leaves
       for the lane. A pending entry gives the head at once, and the lane's
       answer is ignored. Without a pending entry every write was selected
       before the lane's reads
     - ``model/murphi/run.sh`` (``pipeline``, ``pipeline_answer_late``),
       ``races`` (the join sweep)
   * - 12
     - Link latency cut transmit throughput with 65-byte packets. A packet
       of 65 bytes needs two bank-0 slots in its 17 cycles, and a lane owns
       2.125. With the next-cell link in a late bank, the second cell
       missed the next bank-0 slot and the lane lost a frame per packet,
       about 71% of line rate
     - High
     - Copy A of the next-cell link is placed in banks 0 and 2, so it is in
       the lane 5 cycles after the bank-2 read, in time to register the
       next bank-0 request
     - ``mixed`` (65-byte packets into one queue at line rate, at least
       78% of the words at the transmit port)
   * - 13
     - A double error in a free-list block lost the buffer. With one copy,
       a flagged block ended the list and every cell behind it, up to the
       whole free list, stayed lost until reset
     - Medium
     - The block is written in bank 4 and bank 5 of its carrier, and a
       refill reads bank 5 when bank 4 is flagged. Both flagged ends the
       list, is counted in BLOCK_LOST and raises ``irq``. The message model
       also fixed that a spill waits while a refill is out, and that a
       refill waits until both block copies are written
     - ``ecc`` (double error injected into the bank-4 copy and into both
       copies of a block), ``model/murphi/run.sh`` (``messages_faults``,
       ``messages_spill_in_refill``, ``messages_refill_in_spill``)
