Freesia-TM integration notes
============================

Freesia-TM is delivered as one hard block, ``freesia_tm``, for placement
between the demodulator row and the modulator row of the hub SoC. These
notes give what you need to place, connect, time and feed it. The ports and
registers are specified in the interface specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Relation
     - Notes
   * - ``clk``
     - 100 MHz
     - Core clock of the lanes, buffer and registers
     - Setup uncertainty 0.3 ns, hold 50 ps
   * - ``hclk``
     - 50 MHz
     - Asynchronous to ``clk``
     - AHB-Lite clock. Setup uncertainty 0.6 ns
   * - ``test_clk``
     - 40 MHz
     - Used only while ``scan_mode`` is high
     - Each shift group is pulsed on every fourth test-clock cycle

Every crossing between ``clk`` and ``hclk`` goes through the block's own
synchronisers and handshake, so you need no constraint between the two
clocks beyond declaring them asynchronous. Insertion delay inside the block
is at most 3.0 ns and skew at most 0.6 ns per domain and per shift group.
The ``hclk`` tree is padded in the test modes to the core tree's latency,
which you will see in the block's timing views.

Resets
------

``rst_n`` (core) and ``hresetn`` (fabric) are active low and asserted
asynchronously, and each is released inside the block through a two-flop
synchroniser on its own clock. Either may be asserted alone. After
``rst_n`` rises the block runs its initialisation pass for about 1,030
cycles, during which ``rx<d>_ready`` and ``tx<d>_valid`` stay low and AHB
register accesses complete but diagnostic bank access waits. For 16 core
cycles after the core reset ends AHB accesses get ERROR. After ``hresetn``
rises the slave holds ``hreadyout`` low until its first clock edge. In the
test modes the synchronisers pass both resets straight through, so the
tester controls them.

Port timing
-----------

Budgets are external delays at the block's pins, counted from the mean
clock arrival at the port registers. Inputs are constrained with a
``sg13g2_buf_4`` driver and outputs with a 20 fF load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input delay
     - Output delay
   * - ``rx<d>_*``
     - North, above the lane's quarter
     - ``clk``
     - 4.0 ns
     - 4.0 ns (``rx<d>_ready``)
   * - ``tx<d>_*``
     - South, below the lane's quarter
     - ``clk``
     - 4.5 ns (``tx<d>_ready``)
     - 4.5 ns
   * - ``mod<d>_*``
     - South, beside the transmit lane
     - ``clk``
     - 4.5 ns
     -
   * - ``h*``, ``irq``
     - West
     - ``hclk``
     - 10 ns
     - 9 ns
   * - ``test_clk``, ``scan_*``
     - West
     - ``test_clk``
     - 12.5 ns
     - 12.5 ns
   * - ``clk``, ``rst_n``
     - North, at the centre
     -
     -
     -

Every port register sits next to its pin, so the whole budget is yours.
``irq`` is a registered level on ``hclk``. ``scan_out`` is held at zero
while ``scan_mode`` is low.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks in the constraints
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

``scan_mode`` is static for the length of a test. There are 16 chains,
``scan_in[i]`` to ``scan_out[i]``, four in each shift group. A chain of
group *g* shifts only on test-clock cycles 4\ *k* + *g*, so apply its
``scan_in`` and sample its ``scan_out`` on those cycles. The phase counter
is cleared while ``scan_mode`` is low, so cycle 0 is the first test-clock
cycle after ``scan_mode`` rises. The chain description, ``doc/scan_chains.rst``,
gives each chain's group, length and order, and the lockup latches at its
domain crossings. It is generated from the database, so take it from the
same build as the netlist. The SRAMs are disabled in the test modes.

Floorplan edges
---------------

The block is a 3.5:1 rectangle with its long axis east-west. At the frozen
RTL the die is 6,181 x 1,766 um (core 6,146 x 1,731 um); the floorplan step
derives it from the synthesis, so check the final LEF. The receive lane
pins of direction *d* lie on the north edge above the lane's quarter, the
transmit lane and modulation status pins on the south edge below it, in
direction order from west to east. AHB-Lite, ``test_clk`` and scan pins
are on the west end, and ``clk`` and ``rst_n`` at the centre of the north
edge. The two SRAM strips block Metal1 to Metal4. Signals inside the block
use Metal1 to Metal5 and its grid uses TopMetal1 and TopMetal2, so keep
chip routes off the block's area.

Power
-----

The block's grid has Metal1 followpins, TopMetal1 straps north-south,
TopMetal2 straps east-west and Metal5 straps over each SRAM's supply pins.
Connect the chip grid to six TopMetal2 taps per rail, spaced evenly along
the long axis at about 1,024 um. At the frozen RTL they lie at 530, 1,554,
2,578, 3,603, 4,627 and 5,651 um from the west edge, on the TopMetal2
straps nearest the centre line (VDD at y = 901.9 um, VSS at 864.1 um), as
``scripts/power_taps.tcl`` prints them for ``signoff/freesia_tm_common.toml``. The block is signed off for 2% static
drop per rail from those taps at 1.25 times the worse of full traffic and
scan shift. The chip's own drop to the taps adds to this, so the chip's
IR-drop limit has to be shared out between the two levels. Scan shift can
draw more than traffic, because it toggles every flop, so plan the chip
grid for the shift workload as well. The block's IR report gives the power
of both workloads.

Hand-off views
--------------

``make handoff`` builds these views from the checkout into
``build/handoff``: GDS, LEF abstract, Liberty timing models at the slow and
fast corners, the gate netlist, SPEF and the SDC. It has not run yet; the
first routed database (runs/008) misses timing. The chain description for the
top-level test team comes with them. Figures that rest on an abstract or
typical-only SRAM model are marked as estimates in the runs record.
