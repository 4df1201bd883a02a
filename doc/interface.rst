Freesia-TM interface
====================

This document specifies what you see at the ports and registers of
``freesia_tm``. In the port names, *d* is the direction 0 to 3. All budgets
are external delays relative to the named clock at the block's pins, and
every input is driven by ``sg13g2_buf_4`` and every output loaded with
20 fF in the constraints.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 17 6 6 10 16 45

   * - Name
     - Width
     - Dir
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - 1
     - in
     - clock
     -
     - Core clock, 100 MHz
   * - ``rst_n``
     - 1
     - in
     - async
     -
     - Core reset, active low, asserted asynchronously, released through a
       synchroniser
   * - ``rx<d>_valid``
     - 1
     - in
     - ``clk``
     - 4.0 ns in
     - A word is offered
   * - ``rx<d>_ready``
     - 1
     - out
     - ``clk``
     - 4.0 ns out
     - The lane takes the word in this cycle if ``rx<d>_valid`` is high.
       Low during a core reset and the initialisation pass
   * - ``rx<d>_data``
     - 32
     - in
     - ``clk``
     - 4.0 ns in
     - Packet word, first byte in [31:24]
   * - ``rx<d>_first``, ``rx<d>_last``
     - 1 each
     - in
     - ``clk``
     - 4.0 ns in
     - First and last word of a radio-frame fragment
   * - ``rx<d>_sop``, ``rx<d>_eop``
     - 1 each
     - in
     - ``clk``
     - 4.0 ns in
     - First and last word of a packet
   * - ``rx<d>_bytes``
     - 2
     - in
     - ``clk``
     - 4.0 ns in
     - Valid bytes in the eop word, 0 means 4
   * - ``rx<d>_seq``
     - 4
     - in
     - ``clk``
     - 4.0 ns in
     - Fragment sequence number, valid with ``rx<d>_first``
   * - ``rx<d>_error``
     - 1
     - in
     - ``clk``
     - 4.0 ns in
     - The word belongs to a damaged fragment
   * - ``tx<d>_valid``
     - 1
     - out
     - ``clk``
     - 4.5 ns out
     - A word is offered. Low during a core reset
   * - ``tx<d>_ready``
     - 1
     - in
     - ``clk``
     - 4.5 ns in
     - The modulator takes the word in this cycle
   * - ``tx<d>_data``
     - 32
     - out
     - ``clk``
     - 4.5 ns out
     - Packet word, first byte in [31:24]
   * - ``tx<d>_sop``, ``tx<d>_eop``
     - 1 each
     - out
     - ``clk``
     - 4.5 ns out
     - First and last word of a packet
   * - ``tx<d>_bytes``
     - 2
     - out
     - ``clk``
     - 4.5 ns out
     - Valid bytes in the eop word, 0 means 4
   * - ``tx<d>_error``
     - 1
     - out
     - ``clk``
     - 4.5 ns out
     - With ``tx<d>_eop``: a beat of the packet had an uncorrectable error,
       or the packet was cut short by a lost link
   * - ``mod<d>_profile``
     - 3
     - in
     - ``clk``
     - 4.5 ns in
     - Adaptive-modulation profile, sampled with the strobe
   * - ``mod<d>_change``
     - 1
     - in
     - ``clk``
     - 4.5 ns in
     - One-cycle strobe, high when the profile has changed
   * - ``hclk``
     - 1
     - in
     - clock
     -
     - Fabric clock, 10 to 50 MHz, asynchronous to ``clk``. It may stop
       while no access is open
   * - ``hresetn``
     - 1
     - in
     - async
     -
     - Fabric reset, active low, released through a synchroniser
   * - ``hsel``, ``htrans``, ``hwrite``, ``hready``
     - 1, 2, 1, 1
     - in
     - ``hclk``
     - 10 ns in
     - AHB-Lite address phase control. BUSY is treated as IDLE
   * - ``haddr``
     - 16
     - in
     - ``hclk``
     - 10 ns in
     - Byte address of a register
   * - ``hsize``
     - 3
     - in
     - ``hclk``
     - 10 ns in
     - Must be 2 (word), and other sizes get ERROR
   * - ``hburst``, ``hprot``
     - 3, 4
     - in
     - ``hclk``
     - 10 ns in
     - Ignored
   * - ``hwdata``
     - 32
     - in
     - ``hclk``
     - 10 ns in
     - Write data
   * - ``hreadyout``
     - 1
     - out
     - ``hclk``
     - 9 ns out
     - Low during wait states while an access crosses to the core clock
   * - ``hresp``
     - 1
     - out
     - ``hclk``
     - 9 ns out
     - ERROR, as a two-cycle response
   * - ``hrdata``
     - 32
     - out
     - ``hclk``
     - 9 ns out
     - Read data
   * - ``irq``
     - 1
     - out
     - ``hclk``
     - 9 ns out
     - High while any bit is set in both IRQ_STATUS and IRQ_ENABLE
   * - ``test_clk``
     - 1
     - in
     - clock
     -
     - Test clock, 40 MHz, used when ``scan_mode`` is high
   * - ``scan_mode``
     - 1
     - in
     - static
     - 12.5 ns in
     - Selects the test modes, with the test clock at both roots, the
       SRAMs disabled and the resets passed straight through
   * - ``scan_en``
     - 1
     - in
     - ``test_clk``
     - 12.5 ns in
     - Shift when high, capture when low
   * - ``scan_in``
     - 16
     - in
     - ``test_clk``
     - 12.5 ns in
     - Chain inputs
   * - ``scan_out``
     - 16
     - out
     - ``test_clk``
     - 12.5 ns out
     - Chain outputs, zero while ``scan_mode`` is low

Receive lane protocol
~~~~~~~~~~~~~~~~~~~~~

A word moves when ``rx<d>_valid`` and ``rx<d>_ready`` are both high. The
lane sustains one word per cycle with 64-byte packets indefinitely, and at
least 80% of line rate at every length from 64 to 2,000 bytes.

- ``rx<d>_seq`` on the first word of each fragment must be the previous
  fragment's plus one (mod 16). The first fragment after reset sets the
  expectation. A gap drops the packet in progress (DROP_SEQ) and resets the
  expectation to the received number plus one. The gap is judged before the
  word's sop, so a packet that starts on the word with the gap is kept. A
  gap with no packet in progress drops nothing and counts nothing.
- Packets and fragments are independent. A packet may span fragments, and a
  fragment may hold the end of one packet and the start of the next.
- ``rx<d>_error`` drops the packet in progress (DROP_ERROR). A new
  ``rx<d>_sop`` inside a packet drops the old packet (DROP_SOP) and starts
  the new one. With ``rx<d>_error`` on a sop word, the sop drops any packet
  in progress (DROP_SOP) and the error drops the new packet (DROP_ERROR).
  On a word outside a packet, ``rx<d>_error`` counts nothing. After a drop,
  words are discarded until the next sop, and words outside a packet are
  always discarded.
- A packet shorter than 64 or longer than 2,000 bytes is dropped
  (DROP_LENGTH). Above 2,000 it is dropped as soon as the limit is passed.
- A packet is dropped when it needs a cell and none is free (DROP_FULL) and
  when its queue's limit refuses it (DROP_LIMIT). Otherwise it is counted
  in RX_PACKETS[d] when it joins its queue.
- Word 3 of the packet (0-based) is classified. If its bits [31:16] are
  0x8100, the packet is tagged, with the PCP in bits [15:13] and the VID in
  bits [11:0]. The direction is VLAN[VID[5:0]].dir when that entry is valid
  and its VID[11:6] matches, and otherwise the miss dir field of
  CLS_DEFAULT. The class is PCP_MAP[PCP]. If bits [31:16] are 0x0800, the
  class is the DSCP_MAP entry that bits [7:2] select, and the direction is
  the untagged dir field of CLS_DEFAULT. Any other packet takes the default
  class and the untagged direction.

Transmit lane protocol
~~~~~~~~~~~~~~~~~~~~~~

A word moves when ``tx<d>_valid`` and ``tx<d>_ready`` are both high. With
``tx<d>_ready`` held high the lane sends 64-byte packets back to back at one
word per cycle indefinitely. Packets of one queue leave in the order they
joined it. Across classes of one direction, the scheduler picks the
eligible class with the lowest number, and no packet of a class leaves
while a class with a lower number has a packet queued and credit to send
it. The data of a packet with an uncorrectable error is sent unchanged and
flagged with ``tx<d>_error``.

While ``tx<d>_ready`` is low, the lane keeps taking packets until its 16
beats and its one waiting packet are full, which is up to three one-cell
packets. It frees each cell once the cell's last beat has been read, so
STATUS counts those cells as free.

Registers
---------

Registers are 32 bits at byte addresses, word access only. Every access
inserts wait states while it crosses to the core clock. Unlisted addresses
read 0 and ignore writes, and so do the bits outside the listed fields.
Registers of classes at or above ``NUM_CLASSES`` read 0. Counters (RC) are 32 bits, saturating, count from the end of the
initialisation pass, and a write of any value clears them.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 60

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x46544D01
   * - 0x004
     - CTRL
     - RW
     - [0] scrub enable (reset 1)
   * - 0x008
     - STATUS
     - RO
     - [0] init done, [1] diagnostic busy, [26:16] free cells
   * - 0x00C
     - IRQ_STATUS
     - W1C
     - [0] corrected error, [1] uncorrectable error, [2] link lost, [3]
       block lost
   * - 0x010
     - IRQ_ENABLE
     - RW
     - Same bits, reset 0xE
   * - 0x014
     - SCRUB_INTERVAL
     - RW
     - [15:0] idle cycles after each read's response, so one read every
       SCRUB_INTERVAL + 5 cycles at idle (reset 64)
   * - 0x018
     - CLS_DEFAULT
     - RW
     - [2:0] default class (reset 7), [5:4] untagged dir (reset 0), [9:8]
       miss dir (reset 0)
   * - 0x01C
     - INJ_CTRL
     - RW
     - Write: [7:0] banks to arm, [8] side (0 next whole write, 1 next side
       write), [9] double, [22:16] bit A, [30:24] bit B (codeword bits 0 to
       79: [63:0] data, [71:64] meta, [79:72] check). Read: [7:0] banks
       still armed
   * - 0x020
     - DIAG_ADDR
     - RW
     - [9:0] cell address, [14:12] bank (reset 0)
   * - 0x024
     - DIAG_CTRL
     - RW
     - Write: [0] start a read, [1] start a write, both set start a read.
       Read: [0] busy, [1] corrected error, [2] uncorrectable error, [15:8]
       check byte
   * - 0x028
     - DIAG_DATA_LO
     - RW
     - Data [31:0] (reset 0)
   * - 0x02C
     - DIAG_DATA_HI
     - RW
     - Data [63:32] (reset 0)
   * - 0x030
     - DIAG_META
     - RW
     - [7:0] meta (reset 0)
   * - 0x040 + 4d
     - RX_PACKETS[d]
     - RC
     - Packets queued from receive lane d
   * - 0x050 + 4d
     - TX_PACKETS[d]
     - RC
     - Packets sent on transmit lane d
   * - 0x060
     - DROP_FULL
     - RC
     - Packets dropped with no free cell
   * - 0x064
     - DROP_LIMIT
     - RC
     - Packets refused by a queue limit
   * - 0x068
     - DROP_SEQ
     - RC
     - Packets dropped on a fragment sequence gap
   * - 0x06C
     - DROP_ERROR
     - RC
     - Packets dropped on ``rx<d>_error``
   * - 0x070
     - DROP_SOP
     - RC
     - Packets dropped by a new sop
   * - 0x074
     - DROP_LENGTH
     - RC
     - Packets dropped for their length
   * - 0x078
     - ECC_SBE
     - RC
     - Corrected errors on reads other than the scrubber's
   * - 0x07C
     - ECC_DBE
     - RC
     - Uncorrectable errors on reads other than the scrubber's
   * - 0x080
     - SCRUB_SBE
     - RC
     - Corrected errors found by the scrubber
   * - 0x084
     - SCRUB_DBE
     - RC
     - Uncorrectable errors found by the scrubber
   * - 0x088
     - LINK_LOST
     - RC
     - Next-cell or next-packet links with both copies flagged, counted
       when a reader follows them. A flagged next-cell link of a last cell
       and a flagged next-packet field of a packet that leaves as its
       queue's tail are not counted
   * - 0x08C
     - BLOCK_LOST
     - RC
     - Free-list blocks with both copies flagged
   * - 0x090
     - SCRUB_WORDS
     - RC
     - Words scrubbed
   * - 0x100 + 4i
     - VLAN[i]
     - RW
     - i = 0 to 63: [31] valid, [13:8] VID[11:6], [1:0] dir (reset 0)
   * - 0x200 + 4i
     - DSCP_MAP[i]
     - RW
     - [2:0] class (reset 7 - i[5:3])
   * - 0x300 + 4p
     - PCP_MAP[p]
     - RW
     - [2:0] class (reset 7 - p)
   * - 0x400 + 4(8d + p)
     - CAPACITY[d][p]
     - RW
     - [15:0] bytes per cycle times 4096 for profile p (reset 16384)
   * - 0x480 + 4(8d + c)
     - SHARE[d][c]
     - RW
     - [8:0] share of the capacity in 1/256 (reset 256)
   * - 0x500 + 4c
     - QLIMIT[c]
     - RW
     - [10:0] queue limit in cells (reset 1024)
   * - 0x520 + 4c
     - BUCKET[c]
     - RW
     - [10:0] bucket depth in bytes (reset 2047)

ECC counters and IRQ_STATUS bits 0 and 1 count reads by anyone but the
scrubber. Every read counts, so an error in a free-list carrier's word can
count more than once. Errors found by the scrubber go to SCRUB_SBE and SCRUB_DBE and
also set IRQ_STATUS bits 0 and 1. After the initialisation pass, a write to
CAPACITY or SHARE of direction *d* starts that direction's rate update, and
a write to BUCKET starts all four. Writes and strobes during the pass start
no update, and the rates are loaded from the tables and the profile as the
pass ends. A shaper's rate is (CAPACITY[d][profile] x SHARE[d][c]) >> 8 and only
its low 16 bits are kept, so keep the product below 2^24.

A write to DIAG_CTRL starts one access to the bank word at DIAG_ADDR. A read
fills DIAG_DATA, DIAG_META, the check byte and the error flags from the
corrected response, and a write stores DIAG_DATA and DIAG_META as a whole
word with fresh check bits. The access takes the bank's free slots after
the queue manager and ahead of the scrubber, so it can wait while traffic
runs. A diagnostic write to a cell in use corrupts that packet.

Error injection arms each selected bank for its next write of the chosen
kind. With side 0 that is the next whole-word write from a lane or AHB, and
with side 1 the next side write. That write is stored with bit A, and bit B too
when double is set, inverted. The bank's bit in INJ_CTRL reads 1 until the
injection is taken.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Two receive lanes enqueue to one queue in one cycle
     - One is accepted per cycle, in round-robin order over the lanes, and
       the other waits. Both packets are queued, in the order accepted, and
       that order is free
   * - Packets of one queue from different lanes
     - They join in the order their enqueues are accepted. While the
       pending-link table has room, a lane offers its enqueue 7 to 19
       cycles after its eop word is taken, and the offer is accepted 2 to 4
       cycles later (``make rates``, commit ``227def4``). Packets whose eop
       words are more than 14 cycles apart therefore join in eop order
   * - An enqueue and a dequeue of one queue in one cycle
     - The dequeue takes effect first. A packet that joins a queue in the
       cycle its last packet leaves finds the queue empty and becomes its
       head
   * - A dequeue while the link write to the leaving packet is pending
     - The new head is taken from the pending entry, never from the bank
       words, so it is never half old and half new
   * - A table write while the classifier reads the entry
     - The write takes effect at the end of its cycle. A lookup in that
       cycle uses the whole old entry, and a later one the whole new entry
   * - A scrub and a link write on one word
     - The link write sets the bank's dirty flag, so the scrub write-back
       is dropped and the link is kept
   * - A scrub write-back and a lane write on one word
     - The lane write sets the dirty flag, so the write-back is dropped and
       the lane's data is kept
   * - A cell freed while a link write to it is pending
     - The free is held until the write retires, then the cell is reused
   * - A ``mod<d>_change`` strobe during a rate-table write or during an
       update
     - The update keeps writing one class per cycle in turn, and each event
       extends it to ``NUM_CLASSES`` more cycles. Every shaper therefore
       takes the current tables and profile within ``NUM_CLASSES`` cycles
       of every event, however close the events come, and the rates end on
       the latest of both within 16 cycles of the last event
   * - An AHB access during the initialisation pass
     - Register accesses complete normally, and STATUS[0] reads 0. A
       diagnostic start waits for the end of the pass. Shaper rates are
       loaded from the tables as the pass ends, and credits stay at zero
       until then
   * - An AHB access during a core reset or in the 16 core cycles after it
     - Two-cycle ERROR response, nothing is changed
   * - A diagnostic write and a lane write on one word
     - Each bank makes one access per cycle. The diagnostic write only takes
       a slot that the owner leaves free, and the word holds whichever write
       was selected last. The order is free
   * - A diagnostic start while DIAG_CTRL busy is set
     - Ignored
   * - Error injection armed while no write of that kind comes
     - The bank stays armed, and INJ_CTRL shows it, until such a write. A
       new INJ_CTRL write replaces the armed set and the bit positions, so
       writing zero disarms every bank
   * - A counter increment and a clear in one cycle
     - The counter is cleared and the events of that cycle are counted, so
       it reads the number of events of that cycle
   * - An IRQ_STATUS bit set and cleared by W1C in one cycle
     - The set wins and the bit stays 1
   * - QLIMIT lowered below a queue's cell count
     - Packets already queued stay. Enqueues are refused until the queue
       drains below the new limit
   * - BUCKET lowered below a shaper's credit
     - The credit saturates at the new depth in the next cycle

Reset of one domain alone
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - What you see
   * - ``rst_n`` alone
     - Every packet in the buffer and every queued packet is lost, and the
       registers, tables and counters return to their reset values.
       ``rx<d>_ready`` and ``tx<d>_valid`` stay low until the initialisation
       pass ends, about 1,030 cycles after the reset is released.
       AHB accesses get ERROR during the reset and for 16 core cycles after,
       and an access open when the core resets is ended with ERROR. ``irq``
       falls a few ``hclk`` cycles after the reset, through its
       synchroniser. After the pass the shaper rates follow the profile on
       ``mod<d>_profile`` without a strobe
   * - ``hresetn`` alone
     - The core keeps running, and traffic, configuration and counters are
       kept. ``hreadyout`` is low until the first ``hclk`` edge after the
       reset is released, so an access in the first cycle after release
       waits instead of being lost. An access cut by the reset is completed
       by the core and its answer dropped, so a cut write may or may not
       have taken effect. ``irq`` is low during the reset and then follows
       the core's level again
