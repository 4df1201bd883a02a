Freesia-TM verification plan
============================

The design is verified by a self-checking top-level testbench written from
the specification, by two Murphi models of the buffer protocol, and by a
few scripts of the project's own. Sign-off checks are run by the
``signoff`` command and are not repeated here.

Bench runs
----------

The testbench drives ``freesia_tm`` only through its ports. Every packet
that leaves is compared with a reference model, word by word, and must leave
on the direction that the model's classifier gives, in order within its
queue and within 200 cycles of the order of arrival across lanes of the same
class. A transmit word offered without ``tx<d>_ready`` must stay unchanged
until it is taken. During a core reset no lane may raise ``rx<d>_ready`` or
``tx<d>_valid``, and ``rx<d>_ready`` must stay low for 1,024 cycles after
the release. Every AHB ERROR response must take exactly two cycles. After
scan shift this is judged again only once ``hresetn`` has been low, since
shift leaves chain data in the AHB slave's state. Each run
is chosen with ``+test=NAME`` and ends with ``BENCH PASS`` or ``BENCH FAIL``.
In ``strict`` and ``shapers``, ``+case=NAME`` runs one case alone
(``backlog``, ``load``, ``init_rate``, ``init_strobe``, ``rates``,
``train``, ``train2`` to ``train7`` and ``write``).

Note that ``tx<d>_bytes`` and ``tx<d>_error`` are judged only on the last
word of a packet. On the other words they are not covered yet.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it checks
   * - ``workload``
     - Every receive lane at one word per cycle with 64-byte packets, each to
       one other direction through four VLAN entries and four classes, with
       the scrubber at its reset interval. During a 4,000-cycle window the
       diagnostic port reads all eight banks without a pause, and each read
       must return the spare cell's zero word. The run prints the least word
       count of the eight lane ports in the window as
       ``FIGURE throughput_permille`` and the window's times for the power
       analysis. The bench does not fail on the figure, and sign-off compares
       it with the goal of 1,000. After the drain SCRUB_WORDS must have
       advanced, every drop and error counter must be zero and RX_PACKETS and
       TX_PACKETS must match the packets sent
   * - ``mixed``
     - Twenty listed lengths from 64 to 2,000 bytes (among them 65, 66 to 73,
       97, 127 to 129 and 1,999), then random lengths, at 78% of the words,
       with fragments of up to 8 to 44 words and five priority values. Then
       68-byte packets at the same rate while the diagnostic port reads the
       banks without a pause and SCRUB_WORDS must advance. Then three
       backlog phases of 68, 73 and 81 bytes, in which every receive lane
       runs at line rate while the transmit lanes hold ``tx<d>_ready`` low
       for 800 cycles, and after the release each transmit lane must send at
       least 780 words in a 1,000-cycle window. Diagnostic reads of bank 1
       run all through each phase, and each must end within 200 cycles,
       counted from the DIAG_CTRL write to the poll that finds it done.
       Every bank is then read at idle within the same bound. Last, 65-byte
       packets from one lane into one queue at line rate, where transmit
       lane 2 must send at least 780 words in 2,000 cycles. No drop and no
       ECC error is allowed. Not covered yet: 80-byte packets, a throughput
       check at the listed lengths, and full rate (rather than 78%) with
       65-byte packets
   * - ``classify``
     - Headers sent in batches that hold one packet per direction and class,
       behind plug packets that fill the transmit lanes, then released with
       strict priority, so that the order and the egress direction show the
       class and the direction of each packet. Covers the reset tables, VLAN
       hits, a wrong upper VID, an invalid entry, misses, PCP and DSCP maps,
       other ethertypes and CLS_DEFAULT, tables changed between batches, and
       class values above ``NUM_CLASSES - 1``, which must clamp. Not covered
       yet: table writes while traffic is classified (every write is made
       with the lanes idle), and a lookup that races a table write and must
       see a whole entry
   * - ``priority``
     - Four rounds of strict priority on every direction with the shapers
       opened wide, classes sent in descending, ascending and random order.
       Shaper rates measured at the transmit port over 19 packet intervals
       and compared with a cycle model within 2% plus 8 cycles: shares 64
       and 32 of 16384, shares 45, 31, 62 and 27 (odd multiples of 1/64
       byte per cycle), and direction 2 at profile 5, which ``mod2_profile``
       held through the core reset with no strobe. A slow profile on
       direction 3 must hold a second packet for 200 cycles, and after a
       strobe to profile 2 the next packet must start within 64 cycles. Not
       covered yet: the specification's 16-cycle limit from a strobe to the
       shapers, which the 64-cycle bound covers only loosely
   * - ``ecc``
     - The scrubber is off wherever errors are counted. A free-list block
       with its bank-4 copy flagged, which the refill must read from bank 5,
       and with both copies flagged, which must count BLOCK_LOST and lose
       exactly the cells from the carrier up until a core reset restores
       1,020 free cells. Single and double errors injected through INJ_CTRL
       into a diagnostic write, into packet data, into copy A and both
       copies of a next-cell link, into copy A and both copies of a
       next-packet field and into copy B of a next-packet field. Each case
       checks the corrected or flagged data, ``tx<d>_error`` on the last
       word, ECC_SBE, ECC_DBE, LINK_LOST, IRQ_STATUS, ``irq`` against
       IRQ_ENABLE, and the free cells in STATUS (3 cells lost behind a
       next-cell link, 2 packets behind a next-packet field). The next-cell
       link cases are repeated on every transmit lane with links above cell
       255
   * - ``drops``
     - A sequence gap, a damaged fragment, ``rx<d>_sop`` inside a packet
       and lengths of 60, 63, 2,001 and 2,100 bytes, each dropped and
       counted, and words outside a packet, which must be ignored. A queue
       limit of 4 cells refusing exactly the packets over it while another
       class goes on, a 256-byte packet
       accepted and a 257-byte one refused by an empty queue at that limit.
       Every queue filled to a limit of 5 cells, which must refuse the next
       packet. A buffer filled with 2,000-byte packets, which may drop only
       with fewer than 32 cells free, then a drain, then all four lanes at
       line rate to direction 0 with 64- and 68-byte packets and no drop.
       Long packets refused, cut and damaged on every lane, after which
       STATUS must show 1,020 free cells
   * - ``races``
     - Packets of 64 to 192 bytes from every lane to every direction at 35%
       of the words with ``tx<d>_ready`` random, so that queues hold one
       packet. A join sweep, in which a packet follows the head of a
       single-packet queue 0 to 40 cycles after it, while two packets of
       another class keep the transmit lane busy. Then the scrubber at
       SCRUB_INTERVAL 0 under traffic, with single errors injected into the
       next write of random banks, where ECC_SBE plus SCRUB_SBE must reach
       the number injected, ECC_DBE and SCRUB_DBE must stay zero and
       SCRUB_WORDS must advance. Errors go to any bit in banks 0 and 1 and
       to data bits in banks 2 to 7, where the side write of a next-packet
       field may overwrite an error in the meta or check byte before any
       read. The count was seen to fail on a copy of the RTL that leaves bank
       7 out of the error counters (``tests/cases/bench``)
   * - ``resets``
     - Traffic at 60% of the words throughout. An ``hresetn`` pulse timed
       to cut a read, after which the first access must end with ERROR or the
       right data, and SCRUB_INTERVAL and DIAG_DATA_LO keep their values. A
       core reset with a read open, which must end with ERROR, as must a read
       and a write during the reset and the access in the first cycle after
       it. Registers must answer within 100 cycles of the release (the
       specification's 16 cycles are bounded only loosely) and accept writes
       during the initialisation pass. A diagnostic read started during the
       pass must wait and end after it. After the pass every counter and
       IRQ_STATUS must read zero and traffic must run with no drop
   * - ``shift_power``
     - ``scan_out`` zero outside scan mode. In the shift mode with ``rst_n``
       low, ``rx<d>_ready`` and ``tx<d>_valid`` must stay low, and the
       initialisation pass must take four test-clock cycles per core cycle,
       within an eighth. Then 8,000 test-clock cycles of random ``scan_in``,
       whose window the run prints for the shift activity of the IR-drop
       analysis, and each ``scan_out`` bit must repeat its ``scan_in`` bit
       after a fixed number of shifts of up to 1,600. On the RTL each output
       follows its input at once. On a netlist with stitched chains the
       number of shifts is the chain's length. Not covered: the capture
       mode
   * - ``registers``
     - Reset values of every register and table entry, the read-write field
       masks of every register and table (entries above ``NUM_CLASSES``
       reading zero), ID and STATUS ignoring writes, INJ_CTRL arming and
       clearing, IRQ_STATUS write-one-to-clear, counters clearing on a
       write, ERROR for every ``hsize`` but a word with nothing changed, and
       unmapped addresses reading zero. CTRL stops and restarts the
       scrubber, the scrub rate at idle must be one word every
       SCRUB_INTERVAL + 5 cycles within 2 words (intervals 0, 6 and 40), and
       every bank must be read within 200 cycles right after link writes.
       Not covered yet: a counter clear in the same cycle as an increment,
       and an IRQ_STATUS clear in the same cycle as a set
   * - ``strict``
     - Strict priority while the higher classes are backlogged, with every
       profile's CAPACITY at 65535. Five packets of every class (64 to 256
       bytes, the last class first) wait for direction 0 with
       ``tx0_ready`` low and are released 1,500 cycles later. After a
       leading run of the last class, which the transmit lane may have
       taken while it was stalled, no packet may leave while a packet of a
       lower-numbered class waits. Then class 0 from lane 0 (64, 96 and 128
       bytes at 80% of the words) and class 1 from lane 1 (64 and 100 bytes
       at line rate) go to direction 1 for 6,000 cycles with QLIMIT 48 on
       every class. Class 0 must send every packet it was offered, and
       DROP_LIMIT must equal the class-1 packets that were not sent
   * - ``shapers``
     - Credits through the initialisation pass and trains of modulation
       strobes. ``mod<d>_profile`` holds 7 through a core reset, and during
       the pass CAPACITY of profile 7 is written 0 on every direction. Five
       64-byte class-0 packets per direction wait at the receive lanes, and
       exactly one per direction may start in the 1,500 cycles after the
       pass. Again with a strobe to profile 3 at 1/16 byte a cycle during
       the pass, where exactly one may start in the first 600 cycles and a
       second within 1,500. Each class in turn is then shaped on every
       direction at an odd share from 37 to 63 of 16384 with a 128-byte
       bucket and measured as in ``priority``. Then the last class of direction 2 is
       backlogged at line rate with a 64-byte bucket and stopped by a strobe
       to profile 2 (CAPACITY 0). For each strobe spacing from 2 to
       ``NUM_CLASSES - 1`` cycles, a 3,000-cycle train alternating the open
       profiles 5 and 6 must start a packet within 64 cycles of its first
       strobe, at least one per 20 cycles and with no pause over 40 cycles.
       Last, strobes every other cycle around a CAPACITY write, and
       strobes followed at once by a write, must leave the rate of the
       written value, measured as in ``priority``

Test cases from the model counterexamples
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each counterexample that a model variant found is matched with a case of a
bench run. The bench cannot force the internal timing, so each case sets up
traffic that makes the race likely, and it passes when every packet leaves
in order with the data written and no packet is lost or doubled. A case
that does not load the banks that the counterexample needs is marked as not
covered yet.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Model run
     - Counterexample
     - Test case
   * - ``pipeline_answer_late``
     - A packet joins a one-packet queue, the scheduler dequeues the head
       one cycle later, and bank 3's link word is held off by busy slots
       until after the transmit lane has read it. The entry retires before
       the lane's answer, which is half old and half new
     - ``races``: the join sweep, a packet joining 0 to 40 cycles after the
       head of a single-packet queue. Not covered yet: the other directions
       loading banks 2 to 7 at line rate meanwhile
   * - ``messages_answer_late``
     - The same race at message level, where the lane reads the zero link
       before the write lands
     - The case above
   * - ``pipeline_free_early``
     - The transmit lane frees the old tail's first cell while its link
       write waits for a slot, a receive lane reuses it, and the late side
       write lands on the new packet
     - ``races``: short packets at 35% of the words with ``tx<d>_ready``
       random, so queues hold one packet and the buffer stays nearly empty.
       Not covered yet: banks 2 to 7 loaded beside it
   * - ``pipeline_scrub_reread``
     - The scrubber reads a word, a lane writes it, the scrubber reads it
       again before its write-back, and the older write-back lands
     - ``races``: SCRUB_INTERVAL 0 under traffic with single errors
       injected
   * - ``messages_spill_in_refill``
     - A spill during a refill links the new block to the block being read,
       so the refill skips it and cells still listed are handed out
     - ``drops``: the drain after a full buffer and the following traffic
       of all four lanes to one direction, where frees and refills meet. The
       bench cannot tell whether a spill met a refill
   * - ``messages_refill_in_spill``
     - A refill reads a carrier from bank 4 while its bank-5 copy is still
       waiting, the carrier is handed out, and the late copy lands on live
       data
     - Not covered yet. No case loads banks 4 and 5 while the free list
       spills and refills

SRAM access checks
~~~~~~~~~~~~~~~~~~

A second bench, ``freesia_tm_protocol_tb`` in ``tests/protocol``, runs the
ten runs above from ``workload`` to ``registers`` with a checker bound to
the pins of every data and side macro. From the first clock edge at which
its macro is disabled, which is when the core reset has cleared the bank's
issue registers, the checker fails the run on either of these:

- A write with the read enable high. The datasheet lists this write-through
  as an operation of its own, and the bank keeps no word from a write, so
  it would only spend read power.
- A read of a word that nothing has written since the checker armed. The
  initialisation pass must write every word before any requester reads.

The checks reach inside the design through the macros, so this bench is
not the one that a release or a netlist is judged by. ``signoff`` counts it
for coverage and mutants (``[[extra_bench]]`` in
``signoff/freesia_tm_common.toml``). To run it alone, use
``bash tests/protocol/run.sh [RTL_DIR] [OUT_DIR] [TEST ...]``. Each check
was seen to fail on a broken copy of the RTL that a script in
``tests/cases/protocol`` writes.

Protocol models
---------------

``model/murphi/run.sh`` builds and runs every model configuration with
rumur (``cc -O2 -mcx16``, two threads) and exits non-zero on a violation or
a time-out of five minutes. Runs of the specification's rules must find no
error, and each variant run, which breaks one rule, must find the
counterexample that decided it. Set ``MODEL_BUILD`` to choose the build
folder (default ``build/model``).

``messages.m`` models the messages between two receive lanes, the queue
manager (one queue, the pending-link table, the pointer cache and the
free-list blocks with their bank 4 and 5 copies), the scrubber and one
transmit lane. A message that its receiver's state does not expect is an
error. It checks that every cell changes hands only from its owner, that
each packet is read back as written and in queue order, that no link or
block write lands on a reused cell, that no scrub write-back overwrites a
newer link, and that no state other than finished traffic is stuck.

``pipeline.m`` models banks 2 and 3 cycle by cycle through select, issue,
access, capture and correct, with the slot owner schedule, the queue
manager's side writes and pending entry, transmit lane 0's link reads and
its free, receive lane 0 reusing the cell, and the scrubber's read and
write-back with the bank's cancellation. Slots that the two modelled cells
do not use are taken at random by their owners. It checks that the head
taken after a dequeue is never half old and half new, that a scrub
write-back never overwrites newer data, and that a cell with a pending
write is not reused.

.. list-table:: Model runs
   :header-rows: 1
   :widths: 26 44 30

   * - Run
     - Configuration
     - Expected result
   * - ``messages_faults``
     - 4 cells, cache 2 and one block. Lane 0 sends two packets of one or
       two cells and lane 1 one packet. One double error (block copy or
       next-packet field), no scrubbing
     - No error
   * - ``messages_scrub``
     - As above with one packet per lane and one scrub read
     - No error
   * - ``messages_spill``
     - 5 cells, cache 3, one block, one packet per lane, no faults
     - No error
   * - ``pipeline``
     - Specification's rules
     - No error
   * - ``messages_answer_late``
     - Head answer taken when the lane's link arrives
     - "link read before its write landed"
   * - ``messages_spill_in_refill``
     - Spill allowed during a refill (5 cells, cache 3)
     - "block write lands on a cell in use"
   * - ``messages_refill_in_spill``
     - Refill allowed before the bank-5 copy is written
     - "block copy write lands on a cell in use"
   * - ``pipeline_answer_late``
     - Head answer taken when the lane's link arrives
     - "link read half old and half new"
   * - ``pipeline_free_early``
     - Frees not held behind a pending link write
     - "link write selected on a reused cell"
   * - ``pipeline_scrub_reread``
     - Scrubber may read a bank again while a write-back waits
     - "scrub write-back overwrites newer data"

The first complete run of ``run.sh`` gave these figures.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Seconds
     - Result
   * - ``messages_faults``
     - 11,643,295
     - 123
     - No error
   * - ``messages_scrub``
     - 2,453,074
     - 24
     - No error
   * - ``messages_spill``
     - 1,594,534
     - 17
     - No error
   * - ``pipeline``
     - 76,174
     - 15
     - No error
   * - Six variants
     - 1,117 to 43,020
     - 0 to 8
     - Each found its counterexample

With two threads the runs of the specification's rules repeat their state
counts exactly, while a variant stops at its first counterexample after a
number of states that varies from run to run.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The full-size message model ran past five minutes, so it was cut down to
the configurations above. It leaves out these parts of the design:

- more than one queue, direction or transmit lane, and the classifier
- packets of more than two cells, and more than three packets in a run
- the 16-entry cache and six-cell blocks (it has a cache of 2 or 3 and
  blocks of two cells)
- a lost next-cell link (only block copies and next-packet fields are
  flagged), and more than one fault
- scrubbing of data words, which the pipeline model covers, more than one
  scrub read per run, and a scrub read with more than one packet per lane
- faults and scrub reads in the five-cell configuration
- AHB diagnostic access and error injection
- the beat-by-beat timing of cell writes and reads, which it takes as one
  step per cell

The pipeline model leaves out banks 0, 1 and 4 to 7, cells other than the
two it names, the other six ports' requests on those cells, AHB diagnostic
access, the decoder itself (a scrub read decides at random whether a
write-back is needed) and progress. Its other ports may keep every slot
busy for ever, so it does not check deadlock. Deadlock is checked by the
message model.

Scripts of the project
----------------------

These scripts check what ``signoff`` does not measure. The first five run
without a layout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Script
     - What it checks
   * - ``tests/classes/run.sh``
     - Every bench run above with the design built at another
       ``NUM_CLASSES`` (8 by default, ``make classes``), through
       ``+define+TB_NUM_CLASSES``, since the bench itself takes the design
       as it stands. It was seen to fail on the RTL of commit ``9dedb7e``,
       in ``strict`` and ``shapers``
   * - ``tests/fourstate/run.sh``
     - A four-state Icarus simulation of the RTL with the kit's cell and SRAM
       models, in which no control output is unknown after reset
   * - ``scripts/count_cells.sh``
     - The cell count of a plain synthesis at a given ``NUM_CLASSES``
   * - ``model/murphi/run.sh``
     - The protocol models above
   * - ``doc/slot_budget.tcl``
     - The slot budget of the specification, for every length from 64 to
       2,000 bytes
   * - ``scripts/check_floorplan.tcl``
     - On the placed database and the flow's settings: utilisation, outline
       ratio, macro strips and orientation, keep-outs, pin sides, routing
       layers, scan flops, chain lengths and group flop counts
   * - ``scripts/scan_chains.tcl``
     - Writes the chain description (*Scan chains*) and checks chain and
       group lengths within 10%, chain ends on core flops, no end on a
       synchroniser's first stage, a lockup latch at every domain change
       and every chain flop's ``SCE`` on ``scan_en``. It was seen to fail
       on ``tests/cases/scan/bypass_lockup.tcl``
   * - ``tests/scan/run.sh``
     - A scan shift simulation of a netlist under Verilator, with a flush
       and a random pattern through every chain in its group's phase. It
       passed on the stitched trial netlist and was seen to fail on a copy
       with two scan inputs swapped (``tests/cases/scan/swap_scan_input.sh``).
       ``make signoff`` runs it on the final netlist (runs/029, by ``make scan-sim``: all 16
       chains pass)
   * - ``scripts/clock_report.tcl``
     - Skew within 0.6 ns and insertion of at most 3.0 ns per domain and
       per shift group in every mode and corner
   * - ``scripts/hold_share.tcl``
     - Hold buffers under 10% of cell area in every mode, counting the
       hold cells of ``repair_timing`` (``hold`` and a number) and of the
       ECO's mend step (``hold_mend`` and a number). It was seen to fail
       on two small databases over the bar, one with ``hold_mend`` cells
       alone (``make hold-share-cases``)
   * - ``scripts/utilisation.tcl``
     - Utilisation within one point of 52%

Four more scripts give figures rather than a verdict on a target.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Script
     - What it gives
   * - ``scripts/timing_summary.tcl``
     - The timing of a placement before the clock tree exists, at the slow
       corner with placement parasitics, ideal clocks and 5% derates. It
       prints the setup WNS, TNS and failing endpoint count of every clock,
       then the failing paths grouped by their start and end unit.
       Sign-off judges the routed layout
   * - ``scripts/clock_groute.tcl``
     - The skew of the core groups on global routing. It routes a
       clock-tree database globally with the flow's routing settings and
       times every register clock pin of ``clk`` at the slow corner in
       ``func`` on the router's parasitics, by group gate. Use it to judge
       a tree change before detailed routing, and note that sign-off's
       extracted parasitics read more skew (runs/020)
   * - ``scripts/wire_rc_fit.tcl``
     - Each signal net's wire capacitance in sign-off's slow extraction of
       a routed database against the flow's estimate of it (placement, or
       global routing on a database that holds its routes): the ratio of
       the sums, the median ratio by size of estimate, and the signal
       capacitance per um that makes the sums equal, which
       ``flow/eco_wire_rc.tcl`` holds (runs/029). It fails when an input is
       missing or no net has a wire in both views
   * - ``scripts/power_taps.tcl``
     - Six taps per rail at equal steps along the long axis, on the
       TopMetal2 strap of each rail nearest the die's centre line, printed
       as the ``[power]`` source lines of the sign-off configuration. It
       fails if a rail has no TopMetal2 strap there

The scripts take their inputs from environment variables. Where the table
gives a default, the script reads that result of the flow when the variable
is not set.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Script
     - Settings
   * - ``scripts/check_floorplan.tcl``
     - ``CHECK_ODB`` names the database (by default the placed one) and
       ``CHECK_CONFIG`` the flow settings (by default ``flow/config.mk``)
   * - ``scripts/scan_chains.tcl``
     - ``SCAN_ODB`` names the database (by default the placed one) and
       ``SCAN_DOC`` the description to write
   * - ``scripts/clock_report.tcl``
     - ``CLOCK_ODB`` names the database (by default the clock-tree one) and
       ``CLOCK_MODES`` lists mode names or SDC files. ``CLOCK_SPEF_SLOW``
       and ``CLOCK_SPEF_FAST`` name extracted parasitics for a routed
       database, and without them the wires are estimated from placement,
       as in the flow after the tree. ``CLOCK_SKEW_NS`` and
       ``CLOCK_INSERTION_NS`` can only tighten the specification's 0.6 and
       3.0 ns
   * - ``scripts/clock_stages.tcl``
     - ``CLOCK_ODB`` names the database, ``CLOCK_MODE`` a mode (``func`` by
       default) and ``CLOCK_CORNER`` a corner (``slow``, ``typ`` or
       ``fast``). ``CLOCK_SPEF`` names extracted parasitics, and without it
       the wires are estimated from placement
   * - ``scripts/clock_wire_check.tcl``
     - ``WIRE_ODB`` names a routed database and ``WIRE_SPEF`` its extracted
       parasitics at the slow corner. ``WIRE_SAMPLE`` is the number of clock
       nets compared (400 by default, every clock net when 0)
   * - ``scripts/clock_groute.tcl``
     - ``CLOCK_GROUTE_ODB`` names the database (by default the clock-tree
       one). With ``CLOCK_GROUTE_SPEF`` set, the router's parasitics are
       also written there, so that ``scripts/clock_report.tcl`` can judge
       every mode and corner on them
   * - ``scripts/compare_views.tcl``
     - ``ECO_VIEW_SIGNOFF`` is sign-off's timing folder for the same
       database and parasitics. The session's slacks go to
       ``ECO_VIEW_SLACKS``, and with ``ECO_VIEW_REUSE`` = 1 they are read
       back from it instead
   * - ``scripts/hold_share.tcl``
     - ``HOLD_ODB`` names the database (by default the final one) and
       ``HOLD_MODES`` lists mode names or SDC files. ``HOLD_SHARE_PCT`` can
       only tighten the specification's 10%
   * - ``scripts/utilisation.tcl``
     - ``UTILISATION_ODB`` names the database (by default the final one).
       The target is the specification's 52% within one point, and
       ``UTILISATION_BAND`` can only narrow the band
   * - ``scripts/timing_summary.tcl``
     - ``TIMING_DB`` names the placed database and ``TIMING_SDC`` the mode's
       constraints
   * - ``scripts/wire_rc_fit.tcl``
     - ``WIRE_FIT_ODB`` names the routed database and ``WIRE_FIT_SPEF``
       sign-off's slow SPEF of it; ``WIRE_FIT_ESTIMATE`` is ``placement``
       (the default) or ``global_routing``, and ``WIRE_FIT_OUT`` a TSV of
       every net's two figures
   * - ``scripts/power_taps.tcl``
     - ``POWER_TAPS_DB`` names the database
