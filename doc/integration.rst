Freesia-TM integration notes
============================

Freesia-TM is delivered as one hard block, ``freesia_tm``, which sits in the
hub SoC between the demodulator row on its north edge and the modulator row
on its south edge. Its four receive lanes come in from the north, its four
transmit lanes and the modulation status leave and enter on the south, and
AHB-Lite and the test ports are on the west end. The ports and registers
are specified in *Freesia-TM interface*, and the design in *Freesia-TM
specification*.

The block is signed off: ``signoff`` gives SIGNOFF PASS on the layout of
record, with every check that applies passing, among them ``slack``,
``clocks``, ``electrical``, ``antenna``, ``lvs``, ``drc`` and ``ir`` (run
031). Every setup and hold check, every port budget and the skew of
every clock domain and shift group meet their targets. One target of the
specification that ``signoff`` does not judge is missed: the clock trees
exceed the insertion limit of 3.0 ns at the slow corner (see Clocks).
The README's Status section and the pending list in ``signoff/pending``
give every open item.

The layout of record is the variant ``eco`` of run 031, *Fourth and fifth
ECO rounds of the repaired RTL*, judged by one ``make signoff`` with
``SIGNOFF_FLAGS=--record``. It keeps the floorplan of the runs before it:
its outline, pins and supply taps equal run 027's, and the grid is the
same. The hand-off timing, the views, the clock arrivals, the traffic
workload's IR drop and power and the open items come from run 031.
Unless a row names another source, the other measured figures come from
the run that a section names. Coordinates are in um from the die's
south-west corner.

Outline
-------

The die is 6,125 x 1,750 um, a 3.5:1 rectangle with its long axis
east-west, and the core runs from (17.76, 18.90) to (6,107.04, 1,731.24).
The specification's floorplan section derives it. Take the outline from the
LEF abstract of the hand-off set.

Banks 0 to 3 stand in a strip from y = 1,205.82 to 1,542.28 in orientation
R0, and banks 4 to 7 in a strip from y = 207.90 to 544.36 in orientation MX.
Each bank is a 1024x64 and a 1024x16 SRAM side by side, and the banks start
at x = 267.84 with a pitch of about 1,460 um.

The block routes its signals on Metal2 to Metal5, and its power grid
covers the whole core on TopMetal1 and TopMetal2, which is the top metal of
the kit. Route no chip wire across the block, and meet it only at its pins
and supply taps.

Pins
----

The block has 489 signal pins, 182 on the north edge, 172 on the south
edge and 135 on the west edge, and none on the east edge. Each pin is a
rectangle 0.24 um wide and 1.2 um deep at the die edge, on Metal4 on the
north and south edges and on Metal3 on the west edge, centred on the
layer's track grid (0.48 um in x, 0.42 um in y).

The pin groups follow the data flow. The lanes share the core east of a
250 um control region at the west end, a quarter of 1,459.82 um each, lane
0 in the west. A receive lane's pins take the middle 60% of its quarter on
the north edge. A transmit lane's pins and its modulation status take 15%
to 70% and 72% to 85% of the quarter on the south edge. Within a group the
pins follow the dictionary order of their names with bit 0 first, from
west to east on the north and south edges and from south to north on the
west edge. A receive lane therefore runs ``rx<d>_bytes[0]``, ``[1]``,
``rx<d>_data[0]`` to ``[31]``, ``eop``, ``error``, ``first``, ``last``,
``ready``, ``seq[0]`` to ``[3]``, ``sop`` and ``valid``.

.. list-table:: Pin groups on the layout of record (first and last pin centre)
   :header-rows: 1
   :widths: 10 36 8 22 12 12

   * - Edge
     - Group
     - Pins
     - Span (um)
     - Pitch (um)
     - Layer
   * - North
     - ``rx0_*``
     - 45
     - x = 569.28 to 1,426.08
     - 19.20 to 19.68
     - Metal4
   * - North
     - ``rx1_*``
     - 45
     - x = 2,029.44 to 2,885.76
     - 19.20 to 19.68
     - Metal4
   * - North
     - ``clk``, ``rst_n``
     - 2
     - x = 3,057.60 and 3,067.20
     - 9.60
     - Metal4
   * - North
     - ``rx2_*``
     - 45
     - x = 3,489.12 to 4,345.44
     - 19.20 to 19.68
     - Metal4
   * - North
     - ``rx3_*``
     - 45
     - x = 4,948.80 to 5,805.12
     - 19.20 to 19.68
     - Metal4
   * - South
     - ``tx0_*``, then ``mod0_*``
     - 39 + 4
     - x = 496.80 to 1,279.20, then 1,342.56 to 1,485.12
     - 20.16 to 20.64, then 47.52
     - Metal4
   * - South
     - ``tx1_*``, then ``mod1_*``
     - 39 + 4
     - x = 1,956.96 to 2,739.36, then 2,802.24 to 2,944.80
     - 20.16 to 20.64, then 47.52
     - Metal4
   * - South
     - ``tx2_*``, then ``mod2_*``
     - 39 + 4
     - x = 3,416.64 to 4,199.04, then 4,262.40 to 4,404.48
     - 20.16 to 20.64, then 47.04 to 47.52
     - Metal4
   * - South
     - ``tx3_*``, then ``mod3_*``
     - 39 + 4
     - x = 4,876.32 to 5,658.72, then 5,722.08 to 5,864.16
     - 20.16 to 20.64, then 47.04 to 47.52
     - Metal4
   * - West
     - ``scan_en``, ``scan_in[0:15]``, ``scan_mode``, ``scan_out[0:15]``,
       ``test_clk``
     - 35
     - y = 147.00 to 622.86
     - 13.86 to 14.28
     - Metal3
   * - West
     - ``haddr``, ``hburst``, ``hclk``, ``hprot``, ``hrdata``, ``hready``,
       ``hreadyout``, ``hresetn``, ``hresp``, ``hsel``, ``hsize``,
       ``htrans``, ``hwdata``, ``hwrite``, ``irq``
     - 100
     - y = 704.76 to 1,605.24
     - 8.82 to 9.24
     - Metal3

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 56

   * - Pin
     - Place
     - Frequency
     - What it drives
   * - ``clk``
     - North, x = 3,057.60
     - 100 MHz
     - A pin buffer, the core root multiplexer and a trunk to the four
       core group gates, then each group's arms and taps, with 6,411 clock
       gates, 21,747 register clock pins and the 16 SRAMs below them
   * - ``hclk``
     - West, y = 877.38
     - 50 MHz
     - Fabric root multiplexer, then the fabric gates of groups 0 and 1,
       and 186 register clock pins of the AHB slave, the bridge's fabric
       half and their synchronisers
   * - ``test_clk``
     - West, y = 622.86
     - 40 MHz
     - A pin buffer, then three repeaters to the core root multiplexer,
       and delay cells to the fabric root multiplexer and to the shift
       phase counter

Each root multiplexer is the kit's ``sg13g2_mux2_2`` and passes
``test_clk`` while ``scan_mode`` is 1. Below the roots, the latch-based
group gates (``sg13g2_lgcp_1``) are open in ``func`` and in capture. The
core root has one for each shift group, and the fabric root only those
of groups 0 and 1, with every fabric register below group 0's gate. The
654 clock gates of synthesis, copied over their registers into 6,411
gates, are ``sg13g2_slgcp_1`` cells whose test enable is ``scan_en``, so
shift clocks every register. No clock leaves the block.

``clk`` and ``hclk`` are asynchronous. Every crossing between them passes
through the block's own synchronisers and handshake, and the block's
constraints bound those paths, so declare the two clocks asynchronous and
time nothing between them at the chip level. The root multiplexers are
plain multiplexer cells, so change ``scan_mode`` only while the clocks are
stopped.

The table gives the clock arrival at the registers, counted from each
clock pin on sign-off's extracted parasitics. The mean is sign-off's, and
the port budgets are counted from it (see Port budgets). The range is the
late arrival with the 5% derate, from ``make clock-report`` on the same
parasitics in run 031. Balance your tree so that the registers that talk
to the block are clocked at the block's mean arrival.

.. list-table:: Clock arrival at the registers (ns)
   :header-rows: 1
   :widths: 16 12 12 12 12 36

   * - Clock
     - Mode
     - Mean, slow
     - Mean, typical
     - Mean, fast
     - Range
   * - ``clk``
     - ``func``
     - 3.014
     - 1.965
     - 1.354
     - 2.87 to 3.44 at the slow corner, 1.26 to 1.64 at the fast corner
   * - ``hclk``
     - ``func``
     - 1.288
     - 0.823
     - 0.558
     - 1.26 to 1.41 at the slow corner, 0.54 to 0.61 at the fast corner
   * - ``test_clk``
     - ``capture``
     - 3.694
     - 2.455
     - 1.732
     - 3.58 to 4.15 at the slow corner, 1.59 to 2.03 at the fast corner
   * - ``shift_clk0`` to ``shift_clk3``
     - ``shift``
     - 3.644, 3.711, 3.748, 3.672
     - 2.427, 2.493, 2.480, 2.421
     - 1.721, 1.777, 1.736, 1.693
     - 3.65 to 4.04 at the slow corner in group 0, whose fabric registers
       arrive at 3.72 to 3.87 (1.59 to 1.65 at the fast corner, against
       1.75 to 1.90 for its core registers), and 3.58 to 4.15 in groups 1
       to 3
   * - ``test_clk``
     - ``shift``
     - 3.653
     - 2.320
     - 1.595
     - 3.77 to 3.88 at the slow corner on its own six registers, the phase
       counter and the reset synchronisers. The shift mode's port budgets
       count from this mean

The specification allows 3.0 ns of insertion and 0.6 ns of skew in each
domain and shift group. On the layout of record (run 031, ``make
clock-report`` on sign-off's extraction) the ``clk`` groups read 0.390,
0.491, 0.457 and 0.473 ns of skew at the slow corner and the whole domain
0.572 ns; at the fast corner the domain reads 0.373 ns. ``hclk`` reads
0.145 ns. In shift, group 0's fabric registers arrive within its core
registers' span at the slow corner (3.72 to 3.87 ns against 3.65 to 4.04
ns) and 0.10 to 0.31 ns before them at the fast corner, since the trees
are balanced at the slow corner; the four groups read 0.390 to 0.491 ns
of skew at the slow corner. The test clock's own registers, the phase
counter and the reset synchronisers, spread over 0.106 ns in shift, and
in capture, where every group is pulsed together, the test clock's
registers spread over 0.572 ns. The insertion is missed at the slow
corner: ``clk`` reaches 3.44 ns, the shift groups 4.15 ns, because the
test clock's pin on the western edge lies 3.4 mm from the core mux and
the groups' latest registers come 0.715 ns after ``clk``'s, and the phase
counter, which the test clock clocks alone in ``func``, 3.88 ns. Run 023, *Clock
distribution as a structure*, describes the trees.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 12 20 14 54

   * - Pin
     - Place
     - Domain
     - Behaviour
   * - ``rst_n``
     - North, x = 3,067.20
     - ``clk``
     - Active low, asserted asynchronously, released through a two-flop
       synchroniser on the core root clock
   * - ``hresetn``
     - West, y = 1,232.28
     - ``hclk``
     - Active low, asserted asynchronously, released through a two-flop
       synchroniser on the fabric root clock

Neither reset has a port budget. The functional constraints bound each
from its pin to the registers with a maximum delay of 10 ns, and the test
modes with 25 ns. In the test modes the synchronisers are bypassed and the
reset pins reach the registers directly.

You can assert either reset alone, and the other domain keeps working.
*Freesia-TM interface*, section Reset of one domain alone, states what you
see. In short:

- After ``rst_n`` alone, every packet and every register, table and counter
  is lost. The receive lanes hold ``rx<d>_ready`` low and the transmit
  lanes hold ``tx<d>_valid`` low until the initialisation pass ends, about
  1,030 core cycles after the release. AHB accesses get a two-cycle ERROR
  during the reset and for 16 core cycles after it, and an access open
  when the core resets ends with ERROR. Register accesses then complete
  normally, and a diagnostic bank access waits for the end of the pass.
- After ``hresetn`` alone, the core keeps its traffic, configuration and
  counters. ``hreadyout`` is low until the first ``hclk`` edge after the
  synchronised reset releases, so an access in the first cycle after the
  release waits instead of being lost. An access that the reset cut off is
  completed by the core and its answer dropped, so a cut write may or may
  not have taken effect.

Port budgets
------------

The requirements give each interface an external delay. Each mode's SDC
(``constraints/freesia_tm_func.sdc``, ``_shift.sdc`` and ``_capture.sdc``)
names the clock of the lanes and of AHB-Lite and then reads
``constraints/freesia_tm_ports.sdc``, which applies the delays. Each budget
is the time outside the block, measured at the block's pin and counted
from the clock's arrival at the register nearest the mean register
arrival of that clock (the mean in the clock table above). Before the
clock tree exists the budgets count from the ideal clock edge. For an
input, your logic may take the budget from that moment to the pin. For an
output, your logic must capture the value within the budget before the
next such moment. Every minimum delay is 0 ns, so an input must hold
until the block's mean clock arrival, and an output never changes before
it. The constraints drive every input with ``sg13g2_buf_4``, load every
output with 20 fF and derate cells and wires by 5% early and late.

.. list-table:: Port budgets (ns, maximum delay, the minimum is 0)
   :header-rows: 1
   :widths: 40 16 20 12 12

   * - Ports
     - ``func`` clock
     - ``shift``, ``capture`` clock
     - Input
     - Output
   * - ``rx<d>_*`` inputs, ``rx<d>_ready``
     - ``clk``
     - ``test_clk``
     - 4.0
     - 4.0
   * - ``tx<d>_ready``, ``tx<d>_*`` outputs
     - ``clk``
     - ``test_clk``
     - 4.5
     - 4.5
   * - ``mod<d>_profile``, ``mod<d>_change``
     - ``clk``
     - ``test_clk``
     - 4.5
     -
   * - AHB inputs, ``hreadyout``, ``hresp``, ``hrdata``, ``irq``
     - ``hclk``
     - ``test_clk``
     - 10.0
     - 9.0
   * - ``scan_in``, ``scan_out``
     - ``clk``, hold only
     - ``test_clk``
     - 12.5
     - 12.5
   * - ``scan_en``
     - held at 0
     - ``test_clk``, ``capture`` only
     - 12.5
     -

``scan_out`` is held at 0 while ``scan_mode`` is low, so it has no budget
in ``func``. ``scan_mode`` is held constant by case analysis in every mode.
``scan_en`` is held constant in ``func`` and ``shift``, and the capture
constraints time it against its 12.5 ns budget on ``test_clk`` with the
pin changing, at every corner, to the scan flops' enables, the synthesis
gates' test enables and the group gates' enables. On the layout of record
(run 031), sign-off's capture timing meets all 28,456 of them, with 5.265
ns of setup slack at the slow corner and 0.484 ns of hold slack at the
fast corner.

On the layout of record (run 031) no path fails in any mode: the block
keeps its side of every budget, the scan ports' 0 ns minimum in ``shift``
among them (worst hold slack in ``shift`` 0.050 ns at the fast corner).

In run 031 sign-off's ``clocks`` check passes in every mode: the port
registers lie within its limit of each clock's mean arrival, at most
0.193 ns from it for ``clk`` in ``func`` (limit 0.5 ns), 0.206 ns for the
shift clocks (limit 3 ns) and 0.257 ns in capture (limit 0.75 ns), since
the ECO stage delays the fabric's test clock to the core's mean at the
slow corner (run 026; in run 024 84 of 723 port registers were up to
1.005 ns from it).

AHB-Lite
--------

The slave takes one word transfer at a time on ``hclk`` and inserts wait
states while each access crosses to the core clock. Where it differs from
the letter of AHB-Lite, it behaves as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 32 44

   * - Case
     - AHB-Lite
     - Freesia-TM
   * - ``hreadyout`` during reset
     - High during reset
     - Low while ``hresetn`` is low and until the first ``hclk`` edge
       after the synchronised reset releases, which is the third rising
       edge after ``hresetn`` rises (the fourth if the release meets an
       edge). If your interconnect routes this
       slave's ``hreadyout`` onto ``hready`` in that time, the bus waits
   * - Access while the core is in reset
     - ERROR reports a failed transfer
     - Two-cycle ERROR during a core reset and for 16 core cycles after
       it, also for an access open when the core resets, although the
       address is valid. Nothing is changed, so retry the access
   * - Transfer size
     - Byte, halfword and word
     - Word only. Any other ``hsize`` gets a two-cycle ERROR and changes
       nothing
   * - Address alignment
     - A word transfer is word aligned
     - ``haddr[1:0]`` is not read, so an unaligned word address reaches
       the word that contains it
   * - ``hburst``, ``hprot``
     - Describe the burst and the access
     - Not read. Every beat of a burst is a single transfer with its own
       wait states
   * - ``htrans``
     - BUSY pauses a burst, SEQ continues it
     - BUSY is taken as IDLE and SEQ as NONSEQ
   * - ``hmastlock``
     - Marks a locked sequence
     - No such port, so a locked sequence is served like any other
   * - Unlisted address
     - The slave may answer ERROR
     - Reads 0 and ignores writes, with an OKAY response

After ``hresetn`` alone, the first access also waits until the core has
answered the bridge's liveness handshake and the core's acknowledge has
stayed low for eight ``hclk`` cycles. The sign-off configuration lists
``haddr[0]``, ``haddr[1]``, ``hburst``, ``hprot`` and ``htrans[0]`` as
inputs that the design does not read.

Test mode
---------

.. list-table:: Test controls
   :header-rows: 1
   :widths: 18 82

   * - Port
     - Use
   * - ``scan_mode``
     - Static for a whole test. At 1 it puts ``test_clk`` at both clock
       roots, bypasses the reset synchronisers, disables the SRAMs and
       lets ``scan_out`` through. It also clears the shift phase counter
       while it is 0
   * - ``scan_en``
     - 1 to shift, 0 to capture, 12.5 ns in on ``test_clk`` (see Port
       budgets)
   * - ``test_clk``
     - 40 MHz in both test modes
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``, 12.5 ns in
       and out on ``test_clk``
   * - ``rst_n``, ``hresetn``
     - Reach the registers directly in test modes. Keep both high while
       you shift

The 16 chains form four shift groups of four chains. In shift, group *g*
is pulsed only on test-clock cycles 4\ *k* + *g*, so the groups are pulsed
in the order 0, 1, 2, 3, each at 10 MHz, and no two groups share an edge.
Count the cycles from the first rising edge of ``test_clk`` after
``scan_mode`` rises. The phase counter advances on every test-clock edge
while ``scan_mode`` is high, capture cycles included, so keep counting
through a capture. One shift of every chain takes four test-clock cycles,
and the longest chain (1,371 flops) loads in 5,484 cycles, 137 us at
40 MHz. In capture, ``scan_en`` is 0 and every group is pulsed together.

Four lockup latches (``sg13g2_dllrq_1``), two each in chains 2 and 3, sit
where those chains pass into and out of the ``hclk`` domain. A latch adds
no shift cycle. Every chain begins and ends on a core-domain flop. The
chain description, *Scan chains*, gives each chain's group, length, order
and latches. It is generated from the database, so take it from the same
build as the netlist.

Power
-----

The block has one supply, VDD at 1.2 V nominal, and its ground VSS. The
SRAMs' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` are joined to them inside the
block.

.. list-table:: Power grid
   :header-rows: 1
   :widths: 14 16 30 40

   * - Layer
     - Direction
     - Width and pitch
     - Place
   * - Metal1
     - East-west
     - 0.44 um
     - Followpins along the cell rows
   * - Metal5
     - East-west
     - 2.0 um at 25 um
     - Over each SRAM, across its Metal4 supply pins and up to TopMetal1
   * - TopMetal1
     - North-south
     - 2.2 um, each rail at 75.6 um
     - VSS at x = 31.36 + 75.6\ *k* (81 straps), VDD at
       x = 69.16 + 75.6\ *k* (80 straps), over the core height
   * - TopMetal2
     - East-west
     - 4.0 um, each rail at 75.6 um
     - VSS at y = 32.5 + 75.6\ *k* (23 straps), VDD at y = 70.3 + 75.6\ *k*
       (22 straps), from x = 17.76 to 6,107.04. The LEF abstract gives
       the block's supply pins on them only at the six taps below

The TopMetal2 straps have two TopVia2 cuts at each crossing with
TopMetal1. Run 021, *Grid margin and supply taps*, chose their width and
cuts, and the layout of record is the first routed layout with them.

The IR analysis feeds each rail at six taps, each a square of the strap's
width on the TopMetal2 strap of that rail nearest the centre line. ``make
power-taps`` (``scripts/power_taps.tcl``) prints them, and
``signoff/freesia_tm_common.toml`` holds them. They stand at even steps of
1,014.88 um along the straps, and the LEF abstract puts its supply pins at
the same points. The IR analysis of run 031 fed the rails at these taps.

.. list-table:: Supply taps (um)
   :header-rows: 1

   * - Rail
     - Strap
     - x of the six taps
   * - VDD
     - TopMetal2, y = 901.90
     - 525.20, 1,540.08, 2,554.96, 3,569.84, 4,584.72, 5,599.60
   * - VSS
     - TopMetal2, y = 864.10
     - 525.20, 1,540.08, 2,554.96, 3,569.84, 4,584.72, 5,599.60

Your grid must deliver each rail at these six points, and a point carries
about 28 mA on average at 1.25 times the traffic workload. Nothing in the
kit lies above TopMetal2, so you can reach these points only through an
opening in the passivation above them, such as a bump or a pad, or along
the block's own straps from its edges. The block's drop below holds only
when the six points are the feed, and more feed points on the straps
lower it. If you feed the straps only at their ends, analyse the drop
again with your feed points as the sources.

The specification allows 2% static drop per rail at 1.25 times the worse
of two workloads, full traffic and scan shift. Drops in a hierarchy add,
so this 2% is divided between the block and every level above it, from the
supply to the taps. Drop is linear in current, so the block's drop at 1.25
times the workload is 1.25 times the measured one.

.. list-table:: Static IR drop budget at the typical corner (1.2 V)
   :header-rows: 1
   :widths: 22 8 22 22 26

   * - Workload
     - Rail
     - Block, measured
     - Block, at 1.25 times
     - Left for the levels above
   * - Traffic, 160.1 mW
     - VDD
     - 0.955% (11.5 mV)
     - 1.194% (14.3 mV)
     - 0.806% (9.7 mV)
   * - Traffic, 160.1 mW
     - VSS
     - 0.938% (11.3 mV)
     - 1.173% (14.1 mV)
     - 0.827% (9.9 mV)
   * - Shift, 39.4 mW
     - VDD
     - 0.232% (2.8 mV)
     - 0.289% (3.5 mV)
     - 1.711% (20.5 mV)
   * - Shift, 39.4 mW
     - VSS
     - 0.230% (2.8 mV)
     - 0.288% (3.4 mV)
     - 1.712% (20.6 mV)

The traffic workload is the worse one, and it sets your share. The block
takes 1.19% of the 2% on VDD and 1.17% on VSS, which leaves every level
above it 0.81% on VDD (9.7 mV) and 0.83% on VSS (9.9 mV). With the
block's current alone, 167 mA at 1.25 times the traffic workload, that is
about 58 milliohm from the supply to the six VDD taps together. The
figures are the worst cell of ``signoff``'s ``ir`` check for traffic and
of ``make ir-shift`` for shift, both on the layout of record in run 031;
for traffic the IR tool's log gives the same worst drops, 11.5 mV on VDD
and 11.3 mV on VSS.

Figures that are estimates
--------------------------

The kit gives Liberty views of both SRAMs at the slow, typical and fast
corners, so the timing does not rest on a typical-only model. These
figures rest on an abstract or typical-only model, or on an assumption,
and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - What it rests on
   * - Power and IR drop
     - The typical corner only, with the kit's typical SRAM Liberty for the
       SRAMs' power. Each SRAM's current is drawn at the supply pins of its
       LEF abstract, so the drop inside an SRAM is not seen. Activity comes
       from a simulation without cell delays, so glitch power is left out.
       Current density is not judged
   * - Timing at the fast corner
     - The kit gives the SRAMs' fast view at -55 C, and the standard cells'
       at -40 C. Sign-off uses each, so paths at the SRAM pins are timed
       with a colder SRAM than the cells
   * - Timing at the slow and fast corners
     - The extraction rules are nominal only. Sign-off takes 1.12 and
       0.88 times their capacitance for the slow and fast corners
   * - LVS
     - The SRAMs are black boxes whose pins are compared. Their contents
       are the kit's and are not checked
   * - DRC
     - The kit's main rules, with the SRAMs' metal checked for spacing
       and shorts. The kit's extra rules and density were not run
   * - Your timing with the Liberty views
     - The views are abstract models of the block in ``func``. Time the
       test modes, and check ``func`` at the end, with the netlist, the
       SPEF and the block's SDC
   * - The chip's share of IR drop
     - The linear scaling above and the six ideal feed points

Hand-off views
--------------

``make handoff`` builds these views into ``build/handoff``. Check that
they come from the layout of record (the variant ``eco``), which the
figures here describe, and take every view from one build, because the
netlist, the SPEF and the chain description all follow the placement.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Use
   * - GDS
     - The layout, SRAMs included, for the chip's GDS
   * - LEF abstract
     - Outline, pins, supply straps and obstructions for placement and
       routing
   * - Liberty, slow, typical and fast
     - Timing of the block in ``func`` at each corner. Each corner is
       written in a session of its own, so a fast view never carries the
       slow corner's delays
   * - SPEF, slow, typical and fast
     - The extracted parasitics that sign-off timed, for flat timing
   * - SDC, ``func``, ``shift`` and ``capture``
     - The block's constraints in each mode as you apply them at its
       ports
   * - Netlist
     - The routed gate netlist, for flat timing and simulation
   * - Power-aware netlist
     - The same netlist with its supply connections, for chip LVS and
       power-aware simulation

The files are named ``freesia_tm`` with the corner or mode, and the LEF
abstract and the three Liberty views are also kept in ``views/``.

The abstract has the signal pins where they are placed and the supply pins
at the six taps per rail, each tap a TopMetal2 pin on the strap and a
TopMetal1 pin on the nearest strap of the same rail, both 75.6 um long.
Metal1 to Metal5 are obstructed over the whole core and wherever a wire of
the block runs between the core and the die's edge. On TopMetal1 and
TopMetal2 the obstructions are the block's own straps, so that your grid
can reach the taps.

The Liberty views are written on the sign-off parasitics. Their arcs start
at the clock ports and include the block's insertion delay, which the
clock pins give as clock-tree arcs, so build your tree to allow for it.
They carry the block's 5% derates, so don't derate them again. They have
no arcs on ``scan_mode``, ``scan_en`` and ``scan_out``, which the
functional mode holds still, nor on the inputs that the block does not
read.

The SDC files hold clocks, uncertainty, budgets, case analysis and the
exceptions, each with its reason. The block's own constraints also name
pins inside it (the test clock's root muxes in ``func`` and the four
shift-group clocks on its clock gates), and those lines are left out, so
take the block's own constraints from ``constraints/`` for flat timing.

The chain description for the test team is *Scan chains*.

Hand-off timing
---------------

The table gives sign-off's timing of the layout of record in every mode
and corner. ``scripts/timing_table.py`` generated it from the output of
the sign-off run of record of run 031, *Fourth and fifth ECO rounds of
the repaired RTL* (its ``report.json`` and the ``sta.tsv`` of each
mode and corner), and it is included here unchanged. ``make signoff`` writes that
output to ``build/signoff/freesia_tm``, so run ``python3
scripts/timing_table.py build/signoff/freesia_tm`` to print the table
again after another sign-off run. The views in ``views/`` are run 031's.

A setup row covers every check of its kind (register and latch setup,
output setup and recovery), and a hold row covers register hold, output
hold and removal. The failing endpoints are counted out of every endpoint
that the row covers. The sign-off column is ``signoff``'s verdict on the
same checks. Sign-off times the typical corner as well as the slow and
fast corners that the specification names.

.. list-table:: Timing of build/flow/results/ihp-sg13g2/freesia_tm/eco/6_final.odb by mode and corner
   :header-rows: 1
   :widths: 9 14 7 8 9 12 7 34

   * - Mode
     - Corner
     - Check
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
     - Sign-off
     - Worst path
   * - ``func``
     - ``slow_1p08V_125C``
     - Setup
     - +0.058
     - 0.000
     - 0 of 72,639
     - pass
     - ``g_dir[0].u_scheduler.credit[47]$_DFF_PN0_/Q`` to ``g_dir[0].u_scheduler.grant_class[3]$_DFF_PN0_/D`` (setup)
   * - ``func``
     - ``slow_1p08V_125C``
     - Hold
     - +0.158
     - 0.000
     - 0 of 72,560
     - pass
     - ``g_bank[1].u_bank.data_wdata[32]$_DFFE_PN0P_/Q`` to ``g_bank[1].u_bank.u_data.macro/A_DIN[32]`` (hold)
   * - ``func``
     - ``typ_1p20V_25C``
     - Setup
     - +2.112
     - 0.000
     - 0 of 72,639
     - pass
     - ``tx1_ready`` to ``g_dir[1].u_tx_lane.buffer_used[4]$_DFF_PN0_/D`` (setup)
   * - ``func``
     - ``typ_1p20V_25C``
     - Hold
     - +0.093
     - 0.000
     - 0 of 72,560
     - pass
     - ``g_bank[1].u_bank.data_wdata[32]$_DFFE_PN0P_/Q`` to ``g_bank[1].u_bank.u_data.macro/A_DIN[32]`` (hold)
   * - ``func``
     - ``fast_1p32V_m40C``
     - Setup
     - +3.162
     - 0.000
     - 0 of 72,639
     - pass
     - ``tx1_ready`` to ``g_dir[1].u_tx_lane.buffer_used[4]$_DFF_PN0_/D`` (setup)
   * - ``func``
     - ``fast_1p32V_m40C``
     - Hold
     - +0.050
     - 0.000
     - 0 of 72,560
     - pass
     - ``g_bank[0].u_bank.owner_onehot[3]$_DFF_PN0_/Q`` to ``g_bank[0].u_bank.owner_onehot[2]$_DFF_PN0_/SCD`` (hold)
   * - ``shift``
     - ``slow_1p08V_125C``
     - Setup
     - +6.297
     - 0.000
     - 0 of 71,833
     - pass
     - ``scan_in[14]`` to ``u_queue_mgr.u_link_table.target[53]$_DFFE_PN0P_/SCD`` (setup)
   * - ``shift``
     - ``slow_1p08V_125C``
     - Hold
     - +0.181
     - 0.000
     - 0 of 50,605
     - pass
     - ``g_dir[0].u_tx_lane.tag_pipe[47]$_DFF_PN0_/Q`` to ``g_bank[6].u_bank.data_wdata[46]$_DFFE_PN0P_/SCD`` (hold)
   * - ``shift``
     - ``typ_1p20V_25C``
     - Setup
     - +7.442
     - 0.000
     - 0 of 71,833
     - pass
     - ``scan_in[14]`` to ``u_queue_mgr.u_link_table.target[53]$_DFFE_PN0P_/SCD`` (setup)
   * - ``shift``
     - ``typ_1p20V_25C``
     - Hold
     - +0.104
     - 0.000
     - 0 of 50,605
     - pass
     - ``u_queue_mgr.q_head_len[33]$_DFFE_PN0P_/Q`` to ``u_queue_mgr.q_head_len[31]$_DFFE_PN0P_/SCD`` (hold)
   * - ``shift``
     - ``fast_1p32V_m40C``
     - Setup
     - +8.055
     - 0.000
     - 0 of 71,833
     - pass
     - ``scan_in[14]`` to ``u_queue_mgr.u_link_table.target[53]$_DFFE_PN0P_/SCD`` (setup)
   * - ``shift``
     - ``fast_1p32V_m40C``
     - Hold
     - +0.050
     - 0.000
     - 0 of 50,605
     - pass
     - ``g_bank[0].u_bank.owner_onehot[3]$_DFF_PN0_/Q`` to ``g_bank[0].u_bank.owner_onehot[2]$_DFF_PN0_/SCD`` (hold)
   * - ``capture``
     - ``slow_1p08V_125C``
     - Setup
     - +5.265
     - 0.000
     - 0 of 100,283
     - pass
     - ``scan_en`` to ``u_test_ctrl.g_group[3].u_core_gate.u_gate/GATE`` (setup)
   * - ``capture``
     - ``slow_1p08V_125C``
     - Hold
     - +0.180
     - 0.000
     - 0 of 79,055
     - pass
     - ``g_dir[0].u_tx_lane.tag_pipe[47]$_DFF_PN0_/Q`` to ``g_bank[6].u_bank.data_wdata[46]$_DFFE_PN0P_/SCD`` (hold)
   * - ``capture``
     - ``typ_1p20V_25C``
     - Setup
     - +7.517
     - 0.000
     - 0 of 100,283
     - pass
     - ``scan_en`` to ``u_test_ctrl.g_group[3].u_core_gate.u_gate/GATE`` (setup)
   * - ``capture``
     - ``typ_1p20V_25C``
     - Hold
     - +0.104
     - 0.000
     - 0 of 79,055
     - pass
     - ``u_queue_mgr.q_head_len[33]$_DFFE_PN0P_/Q`` to ``u_queue_mgr.q_head_len[31]$_DFFE_PN0P_/SCD`` (hold)
   * - ``capture``
     - ``fast_1p32V_m40C``
     - Setup
     - +8.844
     - 0.000
     - 0 of 100,283
     - pass
     - ``scan_en`` to ``u_test_ctrl.g_group[3].u_core_gate.u_gate/GATE`` (setup)
   * - ``capture``
     - ``fast_1p32V_m40C``
     - Hold
     - +0.050
     - 0.000
     - 0 of 79,055
     - pass
     - ``g_bank[0].u_bank.owner_onehot[3]$_DFF_PN0_/Q`` to ``g_bank[0].u_bank.owner_onehot[2]$_DFF_PN0_/SCD`` (hold)

Every setup and hold scene is met: functional setup with 0.058 ns at the
slow corner, inside the block, and hold with 0.050 ns at the fast corner
in each mode; no path that starts at an input or ends at an output
fails. These are the figures to plan with.
