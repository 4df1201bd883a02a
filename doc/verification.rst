Freesia-TM verification plan
============================

The design is verified by a self-checking top-level testbench written from
the specification, by two Murphi models of the buffer protocol, and by a
few scripts of the project's own. Sign-off checks are run by the
``signoff`` command and are not repeated here.

Bench runs
----------

The testbench drives ``freesia_tm`` only through its ports and checks every
packet that leaves against a reference model. Each run is named by its
plusargs and ends with ``BENCH PASS`` or ``BENCH FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it checks
   * - ``test=workload``
     - All four directions both ways with 64-byte packets back to back and
       scrubbing on. Measures sustained throughput on all eight lanes (goal
       1000 words per thousand cycles) and gives the activity for power
   * - ``test=mixed``
     - Lengths from 64 to 2,000 bytes, including 65, 68, 73, 80 and 81
       bytes at line rate, with AHB diagnostic reads during traffic and
       SCRUB_WORDS advancing. Checks at least 80% of line rate at every
       length and full rate with 65-byte packets
   * - ``test=classify``
     - VLAN, PCP and DSCP mapping, table misses, untagged and non-IP
       packets, and table writes while traffic is classified
   * - ``test=priority``
     - Strict priority between classes, shaper rates from CAPACITY and
       SHARE, modulation strobes, and rate-table writes during an update
   * - ``test=ecc``
     - Single and double errors injected through INJ_CTRL into data words,
       into one and both copies of a next-cell link, a next-packet field and
       a free-list block. Checks correction, ``tx<d>_error``, the counters,
       IRQ_STATUS and ``irq``, and the scrubber at SCRUB_INTERVAL 0
   * - ``test=drops``
     - Every drop cause and its counter, queue limits, a full buffer, and a
       drain followed by all four lanes to one direction at 64 and 68
       bytes with no DROP_FULL while cells are free
   * - ``test=races``
     - Single-packet queues with ``tx<d>_ready`` toggling, packets joining a
       queue in the cycle its last packet leaves, and the model
       counterexamples below
   * - ``test=resets``
     - Each reset alone in mid-traffic, an access in the first cycle after
       each reset ends, error counters zero after the pass, and rates
       following a non-zero profile with no strobe
   * - ``test=shift_power``
     - Random patterns shifted with ``scan_mode`` and ``scan_en`` high, for
       the shift activity of the IR-drop analysis
   * - ``test=registers``
     - Reset values, access types, ERROR on other sizes, unlisted
       addresses, counter clear against increment and W1C against set

Test cases from the model counterexamples
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each counterexample that a model variant finds becomes a case of the
``races`` run, or of the run named. The bench cannot force the internal
timing, so each case sets up the traffic that makes the race likely and
repeats it with several phases of the 8-cycle frame. Each passes when every
packet leaves in order with the data written, no packet is lost, and
STATUS shows 1,024 free cells once traffic stops.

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
     - ``races``: one queue holding one packet, a second packet joining one
       to three cycles before the head is dequeued, while the other three
       directions load banks 2 to 7 at line rate
   * - ``messages_answer_late``
     - The same race at message level, where the lane reads the zero link
       before the write lands
     - Covered by the case above
   * - ``pipeline_free_early``
     - The transmit lane frees the old tail's first cell while its link
       write waits for a slot, a receive lane reuses it, and the late side
       write lands on the new packet
     - ``races``: single-packet queues drained as fast as they fill, with a
       nearly empty buffer so that freed cells are reused at once, and
       banks 2 to 7 loaded
   * - ``pipeline_scrub_reread``
     - The scrubber reads a word, a lane writes it, the scrubber reads it
       again before its write-back, and the older write-back lands
     - ``ecc``: SCRUB_INTERVAL 0, single errors injected into words that
       are rewritten under traffic
   * - ``messages_spill_in_refill``
     - A spill during a refill links the new block to the block being read,
       so the refill skips it and cells still listed are handed out
     - ``drops``: traffic that keeps the cache at its refill level while
       one direction drains, so frees and refills meet
   * - ``messages_refill_in_spill``
     - A refill reads a carrier from bank 4 while its bank-5 copy is still
       waiting, the carrier is handed out, and the late copy lands on live
       data
     - ``drops``: the same traffic with banks 4 and 5 loaded by 97-byte
       packets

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

With two threads the runs of the specification's rules repeat their state counts exactly, while
a variant stops at its first counterexample after a number of states that
varies from run to run.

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

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Script
     - What it checks
   * - Four-state Icarus run
     - No control output is unknown after reset
   * - Scan shift simulation
     - A pattern shifts through every one of the 16 chains in its group's
       phase, with lockup latches at domain crossings
   * - Skew and insertion script
     - Skew per domain and per shift group within 0.6 ns and insertion at
       most 3.0 ns, in every mode
   * - Hold-share script
     - Hold buffers under 10% of cell area in every mode
   * - Floorplan check
     - Outline ratio, utilisation, keep-outs, pin sides, macro
       orientation, chains and routing layers of the placed design
   * - ``model/murphi/run.sh``
     - The protocol models above
   * - ``doc/slot_budget.tcl``
     - The slot budget of the specification, for every length from 64 to
       2,000 bytes
