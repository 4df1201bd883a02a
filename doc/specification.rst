Freesia-TM specification
========================

Freesia-TM is the packet aggregation engine of a split-mount microwave hub.
It switches packets between the hub's four radio directions. Each direction
has a receive lane, fed by its demodulator, and a transmit lane, which feeds
its modulator. Each lane moves one 32-bit word per cycle at 100 MHz, which is
3.2 Gb/s each way for links of up to 2.5 Gb/s. You configure and observe the
engine over a 32-bit AHB-Lite slave on its own clock.

A packet arrives as radio-frame fragments. The receive lane reassembles it,
the classifier picks its egress direction and class, and the lane stores it
as a chain of 64-byte cells in a buffer shared by all lanes. When its last
word is stored the packet joins one of the queues of its direction. A
strict-priority scheduler with one token-bucket shaper per class picks the
next packet for each transmit lane, and the shaper rates follow the modem's
adaptive-modulation profile.

The block is one flat level, ``freesia_tm``, in IHP SG13G2 with the kit's
standard cells and 16 SRAM macros. It was planned at about 32,000
instances. The flow's first synthesis at 4 classes gave 133,380 logic
cells. The synthesis of the frozen RTL gives 95,302, buffers and ties
aside, and the floorplan below is derived from that figure.
The ports and registers are specified in *Freesia-TM interface*, and this
document refers to them by name.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 22 8 52

   * - Unit
     - Module
     - Count
     - Function
   * - Receive lane
     - ``ftm_rx_lane``
     - 4
     - Checks fragment sequence and framing, packs words into 64-bit beats,
       holds one preallocated cell, writes beats in its own bank slots,
       enqueues or drops the packet at its end
   * - Classifier
     - ``ftm_classifier``
     - 1
     - Serves the four lanes in turn. Maps PCP or DSCP to a class and the
       VLAN ID through a 64-entry table to a direction
   * - Buffer bank
     - ``ftm_bank``
     - 8
     - One 1024x64 data SRAM and one 1024x16 side SRAM, the slot
       multiplexer, the Hsiao encoder, the capture register and the decoder
   * - Initialisation
     - ``ftm_init``
     - 1
     - Writes a valid codeword to every bank word after a core reset and
       lays out the free list
   * - Scrubber
     - ``ftm_scrubber``
     - 1
     - Reads every bank word in idle slots and writes corrected words back
   * - Queue manager
     - ``ftm_queue_mgr``
     - 1
     - Queues of packets, the pending-link table, the free list with its
       pointer cache, queue limits
   * - Scheduler
     - ``ftm_scheduler``
     - 4
     - Strict priority over the classes of one direction, one shaper per
       class, rate update on a modulation change
   * - Transmit lane
     - ``ftm_tx_lane``
     - 4
     - Reads the chosen packet's cells in its own bank slots, returns the
       packet's next-packet link, frees cells and drives the modulator
   * - Control
     - ``ftm_ahb_slave``, ``ftm_ahb_bridge``, ``ftm_regs``
     - 1
     - AHB-Lite slave on ``hclk``, handshake bridge to the core clock,
       registers and interrupt
   * - Test control
     - ``ftm_test_ctrl``
     - 1
     - Clock multiplexers for test, shift phase counter, group clock gates

Every kit cell that the RTL names sits behind a wrapper:
``ftm_sram_1024x64``, ``ftm_sram_1024x16``, ``ftm_clock_gate``,
``ftm_clock_mux``, ``ftm_sync`` and ``ftm_reset_sync``.

``NUM_CLASSES`` sets the number of class queues per direction and is 4. It
was set after the first synthesis to the value from 4 to 8 whose synthesised
count, buffers and ties aside, comes nearest 32,000 instances. Throughput
does not depend on it. A class value at or above ``NUM_CLASSES`` is taken as
``NUM_CLASSES - 1``. Class 0 has the highest priority.

Buffer organisation
-------------------

The buffer holds 1024 cells of 64 bytes. A cell is striped across the eight
banks, so beat *i* of cell *c* (packet words 2\ *i* and 2\ *i*\ +1) is stored at
address *c* of bank *i*. The earlier word of a beat is in bits [63:32], and
the first byte of a packet is in bits [31:24] of its word (network order).

Each bank word holds 64 data bits and 8 meta bits, protected together by an
(80,72) Hsiao SEC-DED code with 8 check bits. The check matrix is
``HSIAO_H`` of ``ftm_pkg``. Its 72 columns for data and meta are all 56
columns of weight 3 (data bits 0 to 55) and 16 columns of weight 5 (data
bits 56 to 63 and the meta bits), and check bit *k* has row *k* alone.
The rows are not balanced, and hold 25 to 34 ones with the check bits.
The data bits go to the 1024x64 SRAM and the meta and check bits to the
1024x16 SRAM. A read
corrects a single error and flags a double one. Every write is a whole word
except the side write described below, so the bit masks are tied high.

Descriptor layout
~~~~~~~~~~~~~~~~~

The eight meta bytes of a cell hold its descriptor. The next-cell link (10
bits) is written with the cell by the receive lane in every cell that is not
the last of its packet. The next-packet field (the first cell and length in
bytes of the packet behind it in its queue, 21 bits) lives in the first cell
of every packet. The receive lane writes it as zero, and the queue manager
writes it later with a side write when the next packet joins the queue. Each
field has two copies in different banks.

.. list-table:: Meta byte of each bank
   :header-rows: 1
   :widths: 10 45 45

   * - Bank
     - Bits
     - Contents
   * - 0
     - [7:0]
     - next-cell link A [7:0]
   * - 1
     - [7:0]
     - next-cell link B [7:0]
   * - 2
     - [7:2], [1:0]
     - next-packet cell A [5:0], next-cell link A [9:8]
   * - 3
     - [7:4], [3:0]
     - next-packet length A [3:0], next-packet cell A [9:6]
   * - 4
     - [7], [6:0]
     - zero, next-packet length A [10:4]
   * - 5
     - [7:0]
     - next-packet cell B [7:0]
   * - 6
     - [7:2], [1:0]
     - next-packet length B [5:0], next-packet cell B [9:8]
   * - 7
     - [7], [6:2], [1:0]
     - zero, next-packet length B [10:6], next-cell link B [9:8]

The functions ``next_cell_meta`` and ``next_packet_meta`` of ``ftm_pkg``
build these bytes, with the meta byte of bank *b* in bits [8\ *b* + 7 : 8\ *b*].
A field that a cell does not use is zero, such as the next-cell link of a
last cell and the next-packet field of a cell that is not a first cell.

Copy A of the next-cell link lies in banks 0 and 2, so that the transmit
lane has it before its next bank-0 slot. Next-packet fields stay out of
banks 0 and 1, which short last cells load most. A last cell that is not
also a first cell writes only the beats that hold data (beats 0 to
ceil(bytes/8) - 1) with meta zero. A first cell is always full, since a
packet is at least 64 bytes.

A reader uses copy A when every bank word that holds copy A decoded without
a double error, else copy B when its words are clean. When both are flagged
the link is lost (see the queue manager).

Side write of the next-packet field
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The queue manager writes the next-packet field of the old tail's first cell
with ``OP_SIDE`` requests to banks 2 to 7. A side write touches only the
1024x16 SRAM. The code is linear, so the bank computes the new check byte as
the old one plus the check bits of the meta change, with no read. The old
meta byte is known (zero, except the next-cell bits [9:8] in banks 2 and 7),
and the old check bytes come from the receive lane. The lane learns them
from the bank's write echo when it writes the first cell, and hands them to
the queue manager with the enqueue. A single error in the data bits of such
a word stays correctable after the side write, and an error in its old meta
bits, or an upset of its check bits after the write, is overwritten. An
error injected into the check bits of the first write stays, because the
write echo reports the check byte as stored.

Bank slot schedule
------------------

The banks give 512 bits per cycle against the 256 that the eight lanes
need. Every bank and every lane has its own 3-bit slot frame counter. All
of them are reset together by the core reset and step every cycle, so they
always agree, and none has to reach across the die. In frame cycle *t*, lane
port *p* owns bank (*p* + *t*) mod 8, where ports 0 to 3 are the receive
lanes and ports 4 to 7 the transmit lanes. Each port therefore visits the
banks in increasing order on consecutive cycles and owns every bank once
per 8-cycle frame. A lane's bank request is a register output, computed in
the cycle before its slot.

A slot that its owner leaves unused goes, in this order, to the queue
manager, to AHB diagnostic access and to the scrubber. During the
initialisation pass the initialisation writes take every slot.

Slot budget
~~~~~~~~~~~

The budget counts the slots that one bank gives per 8-cycle frame when all
four receive lanes and all four transmit lanes run at one word per cycle
with packets of one length. A lane writes or reads every beat of its full
cells and the data beats of a short last cell. The queue manager makes one
link write per enqueue in each of banks 2 to 7. For the free list it counts
the worst case, one refill read in bank 4 and one spill write in banks 4
and 5 for every six cells. You can run ``doc/slot_budget.tcl`` with
``tclsh`` to compute the table for every length from 64 to 2,000 bytes.

.. list-table:: Slots per bank per frame at 64 bytes
   :header-rows: 1

   * - Bank
     - Lane slots
     - Link writes
     - Free list
     - Left for AHB and scrubber
   * - 0
     - 4.00
     - 0
     - 0
     - 4.00
   * - 1
     - 4.00
     - 0
     - 0
     - 4.00
   * - 2, 3
     - 4.00
     - 2.00
     - 0
     - 2.00
   * - 4
     - 4.00
     - 2.00
     - 0.67
     - 1.33
   * - 5
     - 4.00
     - 2.00
     - 0.33
     - 1.67
   * - 6, 7
     - 4.00
     - 2.00
     - 0
     - 2.00

.. list-table:: Slots per bank per frame at each bank's worst length
   :header-rows: 1

   * - Bank
     - Worst length (bytes)
     - Lane slots
     - Link writes
     - Free list
     - Left for AHB and scrubber
   * - 0
     - 65
     - 7.53
     - 0
     - 0
     - 0.47
   * - 1
     - 73
     - 6.74
     - 0
     - 0
     - 1.26
   * - 2
     - 81
     - 6.10
     - 1.52
     - 0
     - 0.38
   * - 3
     - 89
     - 5.57
     - 1.39
     - 0
     - 1.04
   * - 4
     - 97
     - 5.12
     - 1.28
     - 0.85
     - 0.75
   * - 5, 6, 7
     - 64
     - as at 64 bytes
     -
     -
     -

The worst case over all banks and lengths is bank 2 with 81-byte packets,
which leaves 0.38 slots per frame for AHB and the scrubber. Every bank keeps
a share at every length. A link copy in bank 1 would take 1.68 slots more
per frame with 73- to 80-byte packets and overload that bank (8.42 of 8),
which is why next-packet fields are never placed in banks 0 and 1.

A transmit lane needs two bank-0 slots for a 65-byte packet, which takes 17
cycles on the wire, and it owns 2.125 bank-0 slots in that time. It keeps
line rate only if it reads the second cell in the bank-0 slot right after
the first cell's, which the placement of link copy A allows (see the timing
budget).

Pipeline and timing budget
--------------------------

At the slow corner the SRAMs give read data 7.3 ns after the clock edge, or
7.7 ns with the 5% derate. Nothing may sit between an SRAM output and its
register. Each bank has these stages for a request selected in cycle *s*.

.. list-table::
   :header-rows: 1
   :widths: 14 16 46 24

   * - Stage
     - Cycle
     - What happens
     - Placement
   * - Select
     - *s*
     - Owner decoded from the frame counter, request multiplexed, Hsiao
       encode, scrub cancellation check
     - Bank slice in the centre channel
   * - Issue
     - end of *s*
     - Address, data and enables registered at the SRAM pins
     - Along the macro's pin edge
   * - Access
     - end of *s* + 1
     - SRAM clock edge
     - Macro
   * - Capture
     - end of *s* + 2
     - Raw 80-bit word registered at the SRAM outputs
     - Along the macro's pin edge
   * - Correct
     - end of *s* + 3
     - Syndrome, single-bit correction and double-error flag, registered,
       so the response ``rsp`` is valid in *s* + 4
     - Bank slice
   * - Transport
     - end of *s* + 4
     - Corrected beat carried along the centre channel and registered at
       the transmit lane
     - Channel and lane

A word selected in cycle *s* is therefore in the transmit lane's register in
cycle *s* + 5. Each bank performs one operation per cycle in the order of
selection. A read selected after a write to the same address returns the new
word, and a read selected before it returns the old word. There is no
forwarding and no stall anywhere in the bank. The bank reports every write
one cycle after its select on its echo output, with the check byte as
written and whether it was cancelled.

.. list-table:: Timing budget of the critical paths at the slow corner
   :header-rows: 1
   :widths: 35 65

   * - Path
     - Budget
   * - SRAM output to capture register
     - 10 ns period less 0.3 ns uncertainty less 7.7 ns derated access
       leaves 2.0 ns for the wire and the register's setup, so the capture
       registers are placed at the output pins
   * - Issue register to SRAM inputs
     - Registers at the pins. The data inputs need up to 1.1 ns of hold at
       the slow corner and 0.5 ns at the fast corner, which takes about two
       delay cells per pin. They are counted against the 10% hold-buffer
       limit, which ``make hold-share`` reports in every mode
   * - Capture to correct register
     - Syndrome over 80 bits, decode and correction in one cycle
   * - Transport
     - Up to about 4 mm along the centre channel, about 1.5 ns with
       repeaters at the slow corner. This is an estimate until the first
       placed run gives the figure
   * - Transmit lane link loop
     - Copy A of the next-cell link (banks 0 and 2) is in the lane's
       transport register 5 cycles after the bank-2 select. In that same
       cycle the lane chooses the copy by the double-error flags and
       registers the next cell's address as its bank-0 request, which is
       selected in the next cycle. This loop is one cycle inside the lane.
       Copy B (banks 1 and 7) arrives too late and costs one frame, which
       happens only after a double error
   * - Credit loop
     - One cycle, see the scheduler

Queue manager
-------------

There are 4 x ``NUM_CLASSES`` queues. A queue is a linked list of packets
held by its head and tail registers, the head packet's length and whether it
is known, the tail's first-cell check bytes and next-cell bits, and its cell
count. Each packet is a linked list of cells.

Receive rate
~~~~~~~~~~~~

A receive lane packs words into beats in a pool of seven beat entries and
keeps one finished packet while the next one arrives. It takes one word
every cycle with 64-byte packets without end. At other lengths a cell must
wait for its bank-0 slot. ``make rates`` (``tests/rates``) measured these
input rates at the block's ports on commit ``227def4``, with
``rx<d>_valid`` always high and ``tx<d>_ready`` high, on one lane and on
all four at once.

.. list-table::
   :header-rows: 1

   * - Packet length (bytes)
     - Input rate
   * - 64
     - 100%
   * - 65 to 68
     - 94.4% (17 words in 18 cycles), the lowest measured
   * - 69, 72
     - 96.4%
   * - 73 to 76
     - 95.0%
   * - 80
     - 97.2%
   * - 1,999 to 2,000
     - 97.7%
   * - mixed, 64 to 260
     - 98.6% on one lane, 98.5% on the slowest of four

Every length is above the 2.5 Gb/s of the fastest radio link (78% of one
word per cycle).

Enqueue
~~~~~~~

A receive lane raises its enqueue after every beat of the packet has been
selected and the first cell's check bytes are known, and holds it until
``enq_ready``. The queue manager registers the lanes' offers and the queue
limits before it compares them, so it answers an enqueue at the earliest two
cycles after ``enq_valid`` rises, and a ``QLIMIT`` write takes effect one
cycle after the register itself changes. It accepts at most one enqueue per
cycle, in round-robin order over the lanes. It refuses an enqueue when the
queue's cell count plus the packet's cells exceeds ``QLIMIT`` of the class,
and the lane then frees the packet's cells.

On an empty queue the packet becomes head and tail. On a non-empty queue
the queue manager enters a link write (the new packet's first cell and
length, into the old tail's first cell) in the 8-entry pending-link table
and issues it to banks 2 to 7 in free slots. An entry retires when all six of its bank writes have been
selected. While the table is full, no enqueue is accepted.

Dequeue and the link answer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler's grant dequeues the head packet, and the queue manager passes
it to the transmit lane from a register two cycles after ``deq_valid``. If
the head is also the tail, the queue becomes empty. Otherwise the head is
unknown for at least one cycle, and the new head is the old head's
next-packet field, taken by this rule:

- If the pending-link table holds a write to the old head's first cell in
  the cycle in which the packet leaves for the lane, the new head is taken
  from that entry at once.
- Otherwise every bank write of that field was selected before the packet
  left, so the transmit lane's reads, which come later, return the new
  field. The head stays unknown until the lane returns it. The queue is
  not eligible meanwhile, and while its class has credit it holds every
  class below it, so strict priority is kept.

The transmit lane returns the next-packet field of every packet it is
given, in order, and the queue manager keeps a note per lane of which
answers it will use. An answer taken while the entry was pending could be
half old and half new, because the lane reads the six words over six cycles
while the entry's writes land in free slots. The pipeline model found that
case when the pending table was checked at the time of the answer instead
of the time of the dequeue, and the rule above removes it.

A dequeue and an enqueue of the same queue in the same cycle take effect in
that order, so a packet that joins in the cycle the last one leaves finds
the queue empty.

When both copies of a next-packet field are flagged, the queue ends there.
It becomes empty, the packets behind are lost until the next reset, the
LINK_LOST counter advances and IRQ_STATUS bit 2 is set. When both copies of
a next-cell link are flagged, the transmit lane ends the packet early with
``tx_error`` on its last word, and the remaining cells are lost until reset.

Free list
~~~~~~~~~

Freed cells go to a 16-entry pointer cache, and allocation takes cells from
it. Only overflow and refill touch the free list, which is threaded through
free cells in blocks. A block is stored in a free cell, its carrier, in the
data word at the carrier's address in bank 4 and again in bank 5. The word
holds five free cell numbers and the link to the next carrier
(``block_word``), so one read gives six free cells. The list is counted in
blocks, not ended by a null link. After the initialisation pass the cache
holds cells 0 to 15 and the list holds 168 blocks with carriers 16, 22, ...,
1018, each listing the next five cells and linking to the carrier six
further on. A refill starts when 9 cells or fewer are cached, so the block
of carrier 16 is read as the pass ends. Lane offers that are empty are
restocked in rotating order over the lanes.

A refill reads bank 4 of the head carrier, and bank 5 when bank 4 is
flagged. A block that arrives while more than 10 cells are cached is
dropped and stays listed, and the next refill reads it again. When both are flagged the list ends there, the BLOCK_LOST counter
advances, IRQ_STATUS bit 3 is set and the cells behind the block stay lost
until the next reset. A spill takes six cached cells when the cache is full
and frees keep coming, writes the block word with the old head as its link
to banks 4 and 5 of the carrier, and makes the carrier the head.

The message model decided two orderings that you can see only inside the
queue manager:

- A spill waits while a refill is out. Otherwise the spilled block links to
  the block being read, and when the refill takes that block the list head
  moves past the new block, whose cells are then handed out while still
  listed.
- A refill starts only after both block writes of the last spill have been
  selected. Otherwise the carrier can be read from bank 4, handed to a lane
  and written, and the late bank-5 write then lands on live data.

A freed cell that has a pending link write is held until the write retires,
so a late side write never lands on a cell that has been reused.

``buffer_empty`` is high when the cache and the list are both empty. A lane
that needs a cell then drops its packet. Frees may wait (``free_ready``
low) while the cache is full and a spill is waiting for its bank slots.

Cells that become unreachable through a lost free-list block or a lost link
come back only with the next core reset. This is a known limit of the
design. The counters and
interrupt bits above report each loss, and STATUS shows the free count.

Scrubber
~~~~~~~~

The scrubber walks every address, reading banks 0 to 7 at one address
before moving on. It starts from address 0 of bank 0 at the end of each
initialisation pass. It waits for each read's response and then for
``SCRUB_INTERVAL`` idle cycles, so at idle it reads one word every
``SCRUB_INTERVAL`` + 5 cycles. It
writes a corrected word back in a later free slot. When the bank selects a
scrub read it records the address and clears a dirty flag. Every later
write to that address by any other requester, side writes included, sets
the flag. A scrub write-back selected while the flag is set, or to another
address than the recorded one, is dropped. It takes the slot, nothing is
written, and the echo reports it as cancelled. The scrubber keeps at most
one word per bank between its read and its write-back. The pipeline model
showed that a second read of the same address while a write-back waits
clears the flag and lets the older word overwrite newer data.

Drops
~~~~~

A packet is dropped, and its cells returned, when no cell is free, when its
queue's limit refuses it, on a fragment sequence gap, on ``rx_error``, on a
new ``rx_sop`` inside a packet and on a length outside 64 to 2,000 bytes.
*Freesia-TM interface* gives the counters.

Scheduler and shapers
---------------------

Each direction has one scheduler. Class *c* is eligible when its queue has a
known head, its shaper credit is zero or more, no class with a lower number
has a packet queued and credit of zero or more, and the transmit lane can
take a packet. The scheduler grants the eligible class with the lowest
number. A class whose head is unknown after a dequeue therefore holds the
classes below it until its head is known, and no lower class overtakes it. The grant is registered and is a one-cycle pulse, and no grant
follows in the next cycle.

The credit of a shaper is a signed 24-bit number in units of 1/4096 byte.
Every cycle it becomes credit + rate, less the head length times 4096 when
the class was granted in the previous cycle, saturated at the bucket
(``BUCKET`` bytes times 4096) and at -2^23. The loop from credit register to
credit register is one cycle, and the arbiter reads only the sign bits on
the next cycle.

The rate of class *c* in direction *d* is a 16-bit number in 1/4096 byte
per cycle:

  rate = (CAPACITY[d][profile] x SHARE[d][c]) >> 8

``CAPACITY`` is in bytes per cycle times 4096 (reset 16384, which is 4 bytes
per cycle, the lane's line rate) and ``SHARE`` in 1/256 of the capacity
(reset 256). Only the low 16 bits of the result are kept, so keep the
product below 2^24. The update writes one class per cycle, so it reaches
every shaper of the direction within ``NUM_CLASSES`` cycles, inside the 16
cycles required. It runs when the initialisation pass ends, on every
``mod<d>_change`` strobe (with the profile sampled with the strobe) and on a
write to the direction's rate tables. Strobes and writes during the pass
start no update, because the update at its end loads every rate. The update
steps round the classes from where it is, and each event sets it to run
``NUM_CLASSES`` more cycles, so strobes that come closer together than that
still reach every class. An update does not reset credits, which start at
zero after reset and stay there until the rates are loaded.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - Core
     - ``clk``
     - 10 ns
     - Everything but the AHB slave and the bridge's fabric half
   * - Fabric
     - ``hclk``
     - 20 ns, asynchronous to ``clk``
     - AHB slave and the bridge's fabric half
   * - Test
     - ``test_clk``
     - 25 ns
     - Every register in the test modes

Synthesis gates the clock of every set of at least eight registers that
share an enable with an ``sg13g2_slgcp_1``, which takes the enable
multiplexer off each of them (656 gates in the synthesis of run 028). These gates
sit below the group gates described under test clock control, and their
test enable is driven by ``scan_en``, so that shift clocks every register.

The resets are ``rst_n`` for the core and ``hresetn`` for the fabric
domain. Each is asserted asynchronously and released through a two-flop
reset synchroniser of its own domain.

A core reset alone clears the whole buffer, the queues, the counters and
the configuration, and then starts the initialisation pass (1,024 cycles,
``init_done`` about 1,030 cycles after release). The receive lanes hold
``rx<d>_ready`` low during the reset and the pass, the transmit lanes hold
``tx<d>_valid`` low, and the shaper rates are loaded when the pass ends.
The fabric domain keeps working. An AHB access during the core reset and
for 16 core cycles after it gets a two-cycle ERROR response, and an access
open when the core resets is ended with ERROR.

A fabric reset alone leaves the core running, and traffic, counters and
configuration are kept. The slave holds ``hreadyout`` low until its first
clock after the reset releases, so a transfer that starts in the first cycle
after ``hresetn`` rises waits rather than being lost. A request that the
reset cut off is completed by the core and its answer is dropped, so a cut
write may or may not have taken effect.

No port takes a transfer while the logic behind it is in reset or
initialising. This holds for the receive lanes, for the AHB register path
during a core reset, and for diagnostic bank access, which waits for the end
of the pass.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk``, ``hclk``
   * - ``shift``
     - 1
     - 1
     - ``test_clk``, and ``shift_clk0`` to ``shift_clk3`` at 100 ns on the
       group gates
   * - ``capture``
     - 1
     - 0
     - ``test_clk``, all groups pulsed together

Test clock control and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the test modes a clock multiplexer at the root of each domain selects
``test_clk``. Below it each domain has four group clock gates. A 2-bit phase
counter on ``test_clk``, cleared while ``scan_mode`` is low, enables gate *g*
only in test-clock cycles 4\ *k* + *g* while ``scan_en`` is high. Each group
therefore shifts at 10 MHz and no two groups' edges coincide, which bounds
the shift current. In ``func`` and ``capture`` every gate is open. The
capture constraints leave ``scan_en`` free with its 12.5 ns budget on
``test_clk``, so its paths to every ``SCE`` pin, to the test enables of
the synthesis gates and to the group gates' enables are timed as it
changes.

There are 16 chains, four in each group, with lengths within 10% and group
flop counts within 10%. The scan script (``flow/scan.tcl``) runs after
global placement. It cuts the die into four slices from west to east with
equal flop counts, one group each, and moves each flop's clock pin, or the
clock pin of the gate copy above it, to its group's gate. Before that, each
synthesis gate is copied over its flops, at most four within 120 um a copy,
so that a gate whose flops are spread over the die does not stretch its
group. The script then cuts each group into four bands from south to north
and stitches each band back and forth along the rows, ending near the west
edge where the scan ports are.

A lockup latch (``sg13g2_dllrq_1``, reset tied inactive) is inserted
wherever a chain passes from one clock domain to the other, and every
``SCE`` pin is joined to ``scan_en``. Chains begin and end on core-domain
flops, and none ends on the first stage of a synchroniser. The phase
counter and the reset synchronisers stay out of the chains, and in scan
mode the reset synchronisers pass the reset input straight through.
``scripts/scan_chains.tcl`` writes the chain description for the test team
from the database and checks these rules.

In the test modes both domain trees are built to one insertion target, with
the ``hclk`` tree padded to the core tree's latency, so that each group
meets the 0.6 ns skew limit across both domains. The SRAMs are disabled in
the test modes, and their capture registers take the issue registers' 80
bits instead. ``scan_out`` is gated by ``scan_mode``, so it is constant in
``func``.

Clock distribution
~~~~~~~~~~~~~~~~~~

The trees are built by ``flow/cts.tcl`` before the tree builder runs, as a
fixed structure from each clock pin down to the taps. Only the levels below
a tap are clustered by location. The table lists the stages from the pins
to the registers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Placed
   * - Pin buffer and repeaters
     - ``sg13g2_buf_16``
     - Beside the clock pin, then every 1,200 um to the root multiplexer
   * - Root multiplexer
     - ``ftm_clock_mux``
     - Core: amid the four group gates. Fabric: beside ``hclk``
   * - Trunk
     - ``sg13g2_buf_16``
     - An H from the core multiplexer to the four core group gates,
       repeated every 1,200 um
   * - Group gate
     - ``sg13g2_lgcp_1``
     - At its group's root, on the centre row
   * - Root buffer
     - ``sg13g2_buf_16``
     - Beside the group gate
   * - Arm
     - ``sg13g2_buf_16``
     - A driver beside the root buffer and the domain's repeater count,
       spread evenly along the arm
   * - Tap
     - ``sg13g2_buf_16``
     - Amid its loads, in the north band, the centre channel or the south
       band
   * - Lower levels
     - ``sg13g2_buf_16``
     - Clusters of at most eight within 300 um (first level) and 900 um
       (above)
   * - Leaf
     - ``sg13g2_buf_8``, or a gate copy
     - Clusters of at most eight registers within 80 um, or four behind a
       gate copy

Each group has up to eight taps in three rows, the middle of the north band,
of the centre channel and of the south band, so that no tap stands on an
SRAM. Each row is cut from west to east into columns of at most 400 leaf
buffers and gate copies, four at most in the centre channel and two in each
outer band, so that two levels of eight reach every node of a tap.

An arm runs along the centre channel and, to the north and south rows, up
or down the nearest channel between banks, because the SRAMs block Metal1
to Metal4 and Metal5 runs east-west. Every arm of a domain has the same
number of repeaters and every tap the same number of levels below it, so
that each register sees the same cells from its group gate. What is left of
the difference is wire, because the arms to the north and south rows are
longer. ``flow/clock_balance.tcl`` puts delay ahead of the earlier taps
after the tree is built.

The repeater spacing comes from the stage delay of a ``sg13g2_buf_16``
driving a wire of length *L* and the next repeater (16 fF). The slow
Liberty gives the buffer about 83 ps plus 0.31 ps per fF of load. The
extracted clock wires of runs/020 carried about 0.2 fF/um, 1.5 times the
platform's estimate, and a minimum-width Metal4 or Metal5 wire has about
0.68 ohm/um. With the wire's Elmore delay added, a stage takes

.. list-table::
   :header-rows: 1

   * - *L*
     - Minimum width
     - Double width
   * - 400 um
     - 128 ps (0.32 ns/mm)
     - 123 ps (0.31 ns/mm)
   * - 800 um
     - 189 ps (0.24 ns/mm)
     - 170 ps (0.21 ns/mm)
   * - 1,200 um
     - 273 ps (0.23 ns/mm)
     - 229 ps (0.19 ns/mm)

The delay per length flattens beyond about 800 um, while the stage's load
and its far-end slew keep growing. The arms, trunks and pin repeaters run
on Metal4 and Metal5 under a rule of double width and double spacing
(``flow/clock_ndr.tcl``), which halves their resistance and keeps signal
wires' coupling off them, and at double width a stage of 1,200 um is the
best of the three. They are repeated every 1,200 um (``CTS_ARM_SPACING``),
which gives a 2 mm arm one repeater and the test clock's 3.4 mm from its pin
to the core multiplexer two.

The ECO stage balances the trees again on each round's extraction
(``flow/clock_eco.tcl``), ahead of its timing repair. A gate copy whose
registers see more than 0.23 ns of clock slew at the slow corner gets a
``sg13g2_buf_4`` beside it to drive them, since the copy alone drives its
registers and the limit is 150 ps at the typical corner, about 0.245 ns
slow by the ratio of the worst copy's slow slew in the ECO session to its
typical slew in sign-off (runs/026). Delay ahead of the earlier taps and clusters then
follows as in ``flow/clock_balance.tcl``. That delay acts on the test
clock too, so delay ahead of the fabric multiplexer's test input brings
the fabric registers back to the core's mean under the test clock.

Floorplan
---------

The outline is a 3.5:1 rectangle with its long axis east-west, between the
demodulator row on the north edge and the modulator row on the south edge.
The figures below come from the flow's synthesis and floorplan of run 028
(commit ``77894fe``). The floorplan step computes the core from
the logic area of the synthesis it is given, so the die follows the RTL.

.. list-table:: Area and outline
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - 1024x64 SRAM
     - 784.48 x 336.46 um = 0.2639 mm2, eight of them 2.1116 mm2
   * - 1024x16 SRAM
     - 236.80 x 336.46 um = 0.0797 mm2, eight of them 0.6374 mm2
   * - Standard cells after synthesis at 4 classes
     - 1.797 mm2 (95,796 cells, buffers, ties and macros aside, with 656
       clock gates), not the 1.0 mm2 first assumed
   * - Allowance for scan, clock trees and repair
     - 1.49 times the synthesis area (``FLOOR_GROWTH``), set so that the
       routed and repaired cells fill 52% of the core
   * - Core at 52% utilisation
     - (2.749 + 1.49 x 1.797) / 0.52 = 10.44 mm2
   * - Die at 3.5:1 with a 17.5 um core margin
     - 6,125 x 1,750 um, core 6,090 x 1,715 um (10.44 mm2) before it is
       snapped to the placement sites and rows

Utilisation counts standard cells and macros over the core, as the placer
and the sign-off figure do. The die height is rounded up to 2 um.

.. list-table:: Bands from north to south
   :header-rows: 1
   :widths: 20 14 66

   * - Band
     - Height
     - Contents
   * - North logic
     - 190 um
     - Receive lane pins, clock and reset pins at the centre
   * - North SRAM strip
     - 336.46 um
     - Banks 0 to 3, orientation R0 so that the pins face south
   * - Centre channel
     - about 678 um
     - Bank slices, write and read buses, queue manager and scrubber
   * - South SRAM strip
     - 336.46 um
     - Banks 4 to 7, orientation MX so that the pins face north
   * - South logic
     - 190 um
     - Transmit lane and modulation status pins

The two logic bands are fixed at 190 um, the SRAM strips at the macro
height, and the centre channel takes the rest of the 1,731 um core height.
The strips are snapped to the cell rows, so the channel can differ from
678 um by a row. The flow sets no placement regions, so the bands hold the
logic only as far as the pins and the SRAMs draw it there.

Across the width, a region 250 um wide at the west end of the core holds the
AHB slave, the bridge, the registers and test control beside their pins on
the west edge (AHB-Lite and ``irq`` on the upper part, the test ports on the
lower part). East of it the lanes' pins take a quarter of the width each,
lane 0 in the west. A bank is its data SRAM with the side SRAM 20 um to the
east, 1,041.28 um in all. The spare width is shared out evenly so that every
bank has a channel to its east of (6,146 - 250 - 4 x 1,041.28) / 4 = 433.7 um,
and the banks stand at a pitch of 1,475 um from the west region. The channel
would not be narrower than 160 um on a smaller core. The vertical channels
carry the lanes' buses across the strips, since the SRAMs block Metal1 to
Metal4 and only Metal5 crosses them.

Each bank has a placement blockage over both SRAMs and the gap between them,
extended by a 20 um halo on every side. The cell rows are cut with the same
20 um halo around each SRAM, and row pieces under 30 um are removed.

Power grid
~~~~~~~~~~

Signals are routed on Metal2 to Metal5. The SRAMs' supplies (``VDD!``,
``VDDARRAY!`` and ``VSS!``) join the core's VDD and VSS.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Layer
     - Width and pitch
     - Use
   * - Metal1
     - 0.44 um
     - Followpins along the cell rows
   * - TopMetal1
     - 2.2 um at 75.6 um
     - Straps running north-south, offset 13.6 um
   * - TopMetal2
     - 4.0 um at 75.6 um
     - Straps running east-west, offset 13.6 um, ending in supply pins on
       the die edge
   * - Metal5
     - 2.0 um at 25 um
     - Over each SRAM, across its Metal4 supply pins and up to TopMetal1.
       The 25 um pitch puts a VDD stripe over the short ``VDD!`` pins in
       either orientation

Static drop must stay within 2% per rail at 1.25 times the worse of two
workloads, full traffic (all directions both ways, 64-byte packets,
scrubbing) and shift with random patterns. Drop is linear in current, so
the bar at each workload's own power is 1.6%. Shift toggles every flop,
including configuration registers that traffic leaves still, so both
workloads are analysed. The ``workload`` bench run gives the traffic
activity and the ``shift_power`` run the shift activity.

The block is fed by six taps per rail on the TopMetal2 strap of that rail
nearest the die's centre line, VDD at y = 901.9 um and VSS at 864.1 um.
They stand at equal steps of 1,014.88 um along the strap, from x = 525.2 um
to 5,599.6 um, and ``make power-taps`` prints them for the sign-off
configuration from the floorplan database.

At the traffic workload the block draws about 135 mA, so each tap carries
about 22 mA into a single strap. Four fifths of the grid's loss arises in
the TopMetal2 straps and in the TopVia2 cuts where they cross the
TopMetal1 straps, most of it near the taps. The TopMetal1 straps take a
seventh, and the via stacks and Metal1 below them only a few percent. The
TopMetal2 straps are therefore 4 um wide, which leaves room for two TopVia2
cuts (0.9 um square, 1.06 um apart, enclosed by 0.5 um) in each crossing
with a 2.2 um TopMetal1 strap. The grid keeps at least 10% margin to the
1.6% bar on each rail, so the drop at the traffic workload must be at most
1.44%.
