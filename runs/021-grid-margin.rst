Grid margin and supply taps
===========================

``signoff``'s static IR check on the layout of record (runs/020, variant
``eco``) passed at the traffic workload with little to spare:

.. code-block:: text

    PASS  ir           2 of 2 items passed; drop 1.542% on VDD and 1.494% on VSS (at most 1.6), 161.6 mW
          drop/VSS: 1.4944 % (at most 1.6), 17.9 mV at _352302__copy26 (2884.78, 321.637)
          drop/VDD: 1.5424 % (at most 1.6), 18.5 mV at fanout62427 (3143.49, 196.392)

The grid must keep at least 10% margin to the 1.6% bar on each rail, so
that the clock trees and hold repair of a later layout cannot push it over.
The drop must therefore be at most 1.44%. The supply taps in the sign-off
configuration also came from the floorplan of an older die, 56 um wider.
They still lay on the straps, but up to 51.5 um off even spacing.

This record finds where the drop arises, widens the TopMetal2 straps, and
prints the taps again. No layout was routed with the new grid. Every figure
after the change comes from a trial on a copy of the routed database of
runs/020, described below.

Where the drop lies
-------------------

``runs/ir.png`` is drawn from sign-off's voltage at every supply pin. On
both rails the drop is highest at the north and south edges midway between
the third and fourth taps, the points farthest from the taps' strap in the
middle of the die, which reads about 4 mV more than its ends. Cells beside
a tap already see 9.8 to 13.3 mV, between half and three quarters of the
worst drop. Most of the drop is thus lost close to the taps, before the
current has spread out of the one strap that each tap feeds.

The current file of sign-off's VDD run (``ir/VDD.current.csv``) gives the
current in every segment of the grid. Summing the current squared times
each segment's resistance (the kit's sheet and cut resistances, with the
drawn widths) splits the 2.08 mW lost in the VDD grid by layer:

.. list-table::
   :header-rows: 1

   * - Part of the grid
     - Loss (mW)
     - Share
     - Largest current
   * - TopMetal2 straps (2.2 um)
     - 0.966
     - 46%
     - 13.8 mA
   * - TopVia2, one cut at each crossing
     - 0.733
     - 35%
     - 4.7 mA
   * - TopMetal1 straps (2.2 um)
     - 0.299
     - 14%
     - 2.5 mA
   * - Metal1 followpins, via stacks and the SRAM stripes
     - 0.087
     - 4%
     - 0.3 mA

The sum agrees with the average drop times the current (14.9 mV at
134.6 mA, 2.01 mW). The TopMetal2 straps and their single TopVia2 cuts
carry four fifths of the loss, and the layers that signals use take almost
nothing. Of the TopMetal2 and TopVia2 loss, 96% lies on the one strap that
holds the taps and 78% within 150 um of a tap.

Trial on the routed database
----------------------------

A scratch OpenROAD script, not committed, read the eco database of
runs/020. It set the kit's sheet and cut resistances (the database holds
the flow's own ``set_layer_rc`` values), and gave each instance its power
from sign-off's ``power/instances.tsv`` (161.58 mW). It then fed each rail
at sign-off's six source boxes only and ran ``analyze_power_grid`` on 3
threads, about 2.5 minutes a rail. For a new grid it first removed the
TopMetal1 and TopMetal2 wires and the TopVia2 vias of both nets. It then
built new straps with ``pdngen`` at the flow's pitch and offsets, leaving
the via stacks below TopMetal1 as they were. The old grid and a rebuild
of it with the old widths gave the same figure.

Calibration against sign-off:

.. code-block:: text

    trial  VDD  worst 18.509 mV (1.542%) at 3141.1, 196.6    signoff 18.509 mV at (3143.49, 196.392)
    trial  VSS  worst 17.933 mV (1.494%) at 2860.8, 321.3    signoff 17.9 mV (1.4944%) at (2884.78, 321.637)

The solver seems to use a source only where one of its nodes lies inside
the source's box, and its nodes lie every 10 um along a strap. Sign-off's
own IR script widened two of the six boxes on each rail to the nearest
such node. With square boxes of the strap's width at the new taps, two of
the six VSS taps fed nothing in the trial, which read 1.53% in place of
0.95%. With each box widened to the nearest node, the old grid and taps
read 18.516 mV on VDD, within 0.04% of sign-off, so the trials with the
new taps below use such boxes.

The VDD drop for each grid, with the old taps:

.. list-table::
   :header-rows: 1

   * - TopMetal1 width
     - TopMetal2 width
     - TopVia2 cuts a crossing
     - VDD drop (mV)
     - VDD drop
   * - 2.2 um
     - 2.2 um
     - 1
     - 18.509
     - 1.542%
   * - 2.2 um
     - 3.0 um
     - 1
     - 16.274
     - 1.356%
   * - 2.2 um
     - 4.0 um
     - 2
     - 12.034
     - 1.003%
   * - 2.2 um
     - 6.0 um
     - 3
     - 9.518
     - 0.793%
   * - 2.2 um
     - 10.0 um
     - 5
     - 7.405
     - 0.617%
   * - 4.0 um
     - 4.0 um
     - 4
     - 9.093
     - 0.758%
   * - 6.0 um
     - 6.0 um
     - 9
     - 6.188
     - 0.516%

At 3.0 um, with one cut still, the drop is only 6% under the 1.44% bar.
At 4.0 um a crossing with a 2.2 um TopMetal1 strap takes two cuts, and the
drop falls by a third. Wider TopMetal1 straps help as well, but the flow's
via stacks from Metal1 follow the strap's width. With 4.0 um TopMetal1
straps, ``pdngen`` on the floorplan database drew 4.0 um stacks of ten cuts
a level (``via1_2_4000_440_1_10_410_410`` and up) in place of 2.2 um stacks
of five, so the via arrays on Metal2 to Metal5 would grow under every
strap, where signals are routed. (The trial kept the old stacks in those rows,
which matters little, since the stacks carry 4% of the loss.) TopMetal2
has nothing but TopVia2 below it, so the change widens only TopMetal2.

Change
------

``flow/pdn.tcl`` makes the TopMetal2 straps 4.0 um wide, at the same
75.6 um pitch and 13.6 um offset, so their centre lines do not move.
``pdngen`` then places ``via6_7_2200_4000_2_1_1960_1960`` (two TopVia2
cuts) at each crossing. ``make floorplan NUM_CORES=4`` ran from synthesis
in an empty build folder, with no warning from ``pdngen``, and the floorplan
database holds the same stacks, stripes and counts as the layout of record
(1,760 crossings on VDD, 1,863 on VSS), except the TopMetal2 width and
those vias.

The kit's rules for the new shapes, read from its tech LEF and DRC decks:

.. list-table::
   :header-rows: 1

   * - Rule
     - Kit
     - New grid
   * - TM2.a, width
     - at least 2.0 um
     - 4.0 um
   * - TM2.b, space
     - at least 2.0 um
     - 33.8 um between the VDD and VSS straps
   * - TM2.bR, space beside a line over 5.0 um wide
     - 5.0 um
     - does not apply at 4.0 um
   * - Slt.c.TM2, width without slits
     - at most 30 um
     - 4.0 um
   * - TV2.a, TV2.b, cut and space
     - 0.90 um, at least 1.06 um
     - 0.90 um, 1.06 um
   * - TV2.c, TopMetal1 enclosure
     - at least 0.50 um
     - 0.65 um across the strap, 0.50 um along it
   * - TV2.d, TopMetal2 enclosure
     - at least 0.50 um
     - 0.50 um along the strap, 0.57 um across it
   * - TM2.d, maximum density
     - 70%
     - 10.6%

The decks were not run on the full chip. A scratch script cut four clips
out of the new floorplan database's grid on Metal5 to TopMetal2: both die
corners, the first VDD and VSS taps, and part of the north SRAM strip with
its Metal5 stripes, holding 254 TopVia2 and 1,818 TopVia1 cuts. The kit's
``run_drc.py`` with the tables ``topvia1``, ``topmetal1``, ``topvia2``,
``topmetal2`` and ``metalslits`` found no violation on them. A first cut of
the clips split vias at their edges, and the deck flagged those cuts
(TV2.a, TV2.c, TV2.d and TM1.a), so the clips were moved to run between
shapes.

The grid misses the minimum densities TM1.c and TM2.c (25%) before and
after the change. TopMetal1 covers 5.8% of the core, and TopMetal2 5.8%
before and 10.6% after. Sign-off's decks do not run the density rules, and
no TopMetal fill is drawn.

Supply taps
-----------

``make power-taps`` on the new floorplan database printed:

.. code-block:: text

    # Generated by scripts/power_taps.tcl from 2_floorplan.odb
    [power]
    sources.VDD = [["TopMetal2", 525.20, 901.90], ["TopMetal2", 1540.08, 901.90], ["TopMetal2", 2554.96, 901.90], ["TopMetal2", 3569.84, 901.90], ["TopMetal2", 4584.72, 901.90], ["TopMetal2", 5599.60, 901.90]]
    sources.VSS = [["TopMetal2", 525.20, 864.10], ["TopMetal2", 1540.08, 864.10], ["TopMetal2", 2554.96, 864.10], ["TopMetal2", 3569.84, 864.10], ["TopMetal2", 4584.72, 864.10], ["TopMetal2", 5599.60, 864.10]]

These lines replace those of the older die in
``signoff/freesia_tm_common.toml``. Each tap moves west by 4.7, 14.0, 23.4,
32.8, 42.1 and 51.5 um, onto even steps of 1,014.88 um along the
6,089.28 um strap.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Grid and taps
     - VDD
     - VSS
     - Source
   * - 2.2 um TopMetal2, old taps
     - 1.542% (18.509 mV)
     - 1.494% (17.933 mV)
     - ``signoff``, runs/020; the trial agrees
   * - 2.2 um TopMetal2, new taps
     - 1.536% (18.432 mV)
     -
     - trial
   * - 4.0 um TopMetal2, old taps
     - 1.003% (12.034 mV)
     - 0.962% (11.539 mV)
     - trial
   * - 4.0 um TopMetal2, new taps
     - 0.999% (11.989 mV)
     - 0.954% (11.449 mV)
     - trial

The taps alone move the drop by less than 0.1 mV. With the new grid and
taps the worst VDD drop is still at (3141.1, 196.6 um), and the worst VSS
drop moves to (2033.3, 1568.7 um) at the north edge. VDD stays 31% and VSS
34% under the 1.44% bar (38% and 40% under 1.6%), which leaves room for
changes in the clock trees and repair.

What was not run
----------------

No layout was routed with the new grid, so ``signoff``'s ``ir``, ``grid``,
``routing`` and ``drc`` checks have not judged it. On the next routed
layout they must confirm that the traffic drop is at most 1.44% on each
rail, and that the full DRC deck and the router's checker pass the new
straps and vias. The shift workload (0.371% on the old grid) was not analysed
again. The trial ran on a copy of the routed database, whose via stacks and
cells stay as they were routed, and its sources follow the solver's nodes
as described above, so its figures are estimates until sign-off reads the
new layout.
