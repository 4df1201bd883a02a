Clock distribution as a structure
=================================

The trees of runs/020 were clustered by count over groups that each
stretched 2.5 to 3.9 mm, and their level-4 nets ran up to 1.9 mm
unbuffered, so that ``make clock-report`` read up to 1.504 ns of skew in a
``clk`` group and 4.28 ns of insertion on the extracted parasitics. This
run builds the trees as the structure that the clocking section of the
specification now describes, routes the result and repairs it with the
ECO stage, and judges both on ``signoff``'s extraction.

What changed
------------

- ``flow/scan.tcl`` copies each synthesis clock gate over its flops (four
  within 120 um a copy) before it cuts the groups, so that the groups are
  slices of the die and not sets of units. The flops of one group now lie
  within about 1.3 to 1.8 mm from west to east, and the chains came out at
  1,370 and 1,371 flops.
- ``flow/cts.tcl`` gives each group gate a root buffer, one arm to each of
  up to eight taps, with one repeater every 1,200 um of double-width
  Metal4 and Metal5 (``flow/clock_ndr.tcl``), and taps in the north band,
  the centre channel and the south band. Only the three levels below a tap
  are clustered by location. Trunks and pin repeaters use the same spacing.
- ``flow/clock_balance.tcl`` brings every tap within 0.1 ns of the latest
  tap on the placement estimate, and ``flow/clock_eco.tcl`` does the same
  again in the ECO stage on the extraction.

Three trials of the tree stage from one placement chose the tap layout,
each judged by ``scripts/clock_groute.tcl`` on global-route parasitics:

.. list-table:: ``clk`` on global-route parasitics at the slow corner (ns)
   :header-rows: 1

   * - Trial
     - Levels below a tap, repeaters on an arm
     - Group skew
     - Domain skew
     - Latest register
   * - one or two columns by width, 800 um repeaters
     - 4, 2
     - 0.336 to 0.434
     - 0.576
     - 3.134
   * - two columns everywhere
     - 4, 2
     - 0.349 to 0.452
     - 0.626
     - 3.089
   * - columns of at most 400 nodes, 1,200 um repeaters (this run)
     - 3, 1
     - 0.390 to 0.446
     - 0.638
     - 3.052

The third trial took one level and one repeater off every path, so it was
routed, although its domain skew read a little worse at global route.

Flow's layout (variant ``base``)
--------------------------------

The flow ran from the placement of the first trial (commit ``6d095a7``'s
flow; the placement stage is the same in ``6d095a7``) on 12 threads:
tree stage 13 minutes, global routing 13 minutes with zero overflow,
detailed routing 50 minutes with zero violations after one antenna round,
and no antenna violation left.

.. code-block:: text

    utilisation: PASS 51.30% (132396 cells 2600365 um2, 16 macros 2748959 um2, core 10426918 um2), target 52.0% +- 1.0
    hold_share: PASS func 0.36% (574 hold buffers, 9373 of 2600365 um2)

``make clock-report`` on ``signoff``'s extraction of this layout:

.. list-table:: Clock trees on the extracted parasitics, before and after (ns)
   :header-rows: 1

   * - Figure
     - runs/020, variant eco
     - This run, variant base
   * - ``clk`` group skew, slow
     - 0.497 to 1.504
     - 0.421 to 0.503
   * - ``clk`` domain skew, slow
     - not reported
     - 0.832
   * - ``clk`` insertion, slow
     - 2.608 to 4.280
     - 2.617 to 3.449
   * - ``clk`` group skew, fast
     - 0.220 to 1.025
     - 0.168 to 0.243
   * - shift group skew, slow
     - up to 2.671
     - 0.421 to 1.187 (group 0, the fabric registers 0.75 ns early)
   * - test clock insertion, slow
     - up to 5.29
     - up to 3.965

The groups now meet 0.6 ns. The domain does not: groups 0 and 1 arrive
about 0.35 ns after groups 2 and 3 on the extraction, although the
placement estimate balanced them. Insertion still misses 3.0 ns, and the
test clock, whose 3.3 mm from its pin to the core multiplexer take
0.8 ns, misses it most.

``scripts/clock_wire_check.tcl`` compares the flow's estimate with the
extraction, net by net:

.. code-block:: text

    clock_wire_check: kind  nets  um/net  wire fF/um est/ext  wire delay ps est/ext  stage ps est/ext
    clock_wire_check: upper     66     474  0.1144 0.1350 (x1.18)    15.4   20.4 (x1.32)   153.3  165.9 (x1.08)
    clock_wire_check: tree       9     231  0.1729 0.2090 (x1.21)     4.9   14.4 (x2.95)   239.4  278.0 (x1.16)
    clock_wire_check: leaf     400      60  0.1745 0.2032 (x1.16)     0.6    1.6 (x2.90)   192.3  199.7 (x1.04)

On the upper nets the estimate and the extraction now agree within 8% in
stage delay, against 1.54 times in wire capacitance in runs/020. The
capacitance still reads 18% high on the extraction, outside the 10% that
was aimed for.

``signoff --only timing`` on this layout (``build/signoff/base``, 49
minutes on 5 jobs):

.. list-table:: Worst slack by scene, flow's layout (ns, failing endpoints in brackets)
   :header-rows: 1

   * - Mode
     - Slow setup
     - Slow hold
     - Typical hold
     - Fast hold
   * - func
     - -3.284 (641)
     - -0.016 (1)
     - -0.052 (3)
     - -0.102 (27)
   * - shift
     - met
     - -0.657 (213)
     - -0.599 (353)
     - -0.526 (450)
   * - capture
     - met
     - -0.657 (23); output -0.114 (12)
     - -0.571 (46); output -0.211 (35)
     - -0.480 (84); output -0.221 (35)

The worst setup paths are clock-gating checks at gate copies: the copies
of one synthesis gate now stand in several groups, and its enable cone
(``u_regs.diag_valid[1]`` through a ``sg13g2_nor2_2`` driving 364 fF with
2.35 ns of slew) reaches them across the die. The repair at global
routing read this path at -0.394 ns. ``clocks`` passes the functional port
skew for the first time (runs/020: 0.724 ns against 0.5) and misses by
less elsewhere: capture port skew 0.794 ns against 0.75 (9 of 723 port
registers, runs/020: 1.457 ns, 84), clock-pin slew 162.0 ps against 150
(64 pins, runs/020: 174.7 ps, 94). ``electrical`` reads 185 slew and 98
capacitance misses at the slow corner.

Repair in every mode (variant ``eco``)
--------------------------------------

The ECO stage ran as ``make final`` runs it, at the flow of ``1f93270``
(the timing view of runs/022 and the clock balance on the extraction), on
``signoff``'s extraction of the flow's layout, 6 threads, 51 minutes to the
filled database. The clock balance put 21 delay cells ahead of taps that
read earlier than the latest (2.80 to 3.30 ns), the repair then took
functional setup from -3.534 to -0.964 ns in its own view, and 750 hold
buffers met hold in every scene:

.. code-block:: text

    clock_eco_tap: 21 cells bring 25 taps towards the latest tap's mean 3.300 ns
    repair_modes: after  func    slow setup  -0.964 ns (TNS  -122.066,   425 ends)  hold   0.142 ns (TNS     0.000,     0 ends)
    repair_modes: after  shift   fast setup   8.560 ns (TNS     0.000,     0 ends)  hold   0.050 ns (TNS     0.000,     0 ends)
    repair_modes: 1324 hold buffers, 750 of them new, 0.83% of cell area
    eco: wrote .../eco/6_1_fill.odb
    utilisation: PASS 51.44% (133423 cells 2614565 um2, 16 macros 2748959 um2, core 10426918 um2), target 52.0% +- 1.0
    hold_share: PASS in every mode (0.83%)
    scan_chains: lengths 1370 to 1371, group counts 5481, 5481, 5482, 5481, 0 scan flops on no chain
    SCAN PASS: 16 chains

Detailed routing of the touched nets ended with zero violations and no
antenna violation. ``signoff`` on the result, in groups with their own
``--out`` folders (timing and layout on 8 jobs, decks on 3, logic and
``gatesim`` on 3):

.. list-table:: Worst slack by scene after the repair (ns, failing endpoints in brackets)
   :header-rows: 1

   * - Mode
     - Slow setup
     - Slow hold
     - Typical hold
     - Fast hold
   * - func
     - -0.993 (424)
     - -0.283 (8)
     - -0.264 (36)
     - -0.233 (70)
   * - shift
     - met
     - -0.071 (5)
     - -0.170 (16)
     - -0.203 (21)
   * - capture
     - met
     - -0.283 (8)
     - -0.264 (36)
     - -0.233 (70)

Setup improves from runs/020's -1.990 ns (1,231 endpoints) to -0.993 ns
(424). Its worst paths run from the initialiser's ``init_req`` and the
receive lanes' ``bank_req`` to the banks' write data. The hold misses are
new: they sit in the transmit lane of direction 1 (``tag_pipe``), which the
session read as met, and they were not traced. ``antenna`` passes (its
pending row is gone), and so do ``drc``, ``grid``, ``placement``, ``power``,
``macros``, ``corners``, ``size``, ``structure``, ``equiv``, ``crossings``,
``rtl`` and ``gatesim`` (20 of 20). ``electrical`` reads 37 slew and 69
capacitance misses at the slow corner (runs/020: 27 and 87).

``parasitics`` and ``lvs`` fail on the same 16 nets, all of them on the
double-width rule (the west trunk arm, three test-clock nets and twelve
arms):

.. code-block:: text

    FAIL  parasitics   0 of 3 items passed
        fail slow_1p08V_125C: 16 of 133497 loaded nets have no or partial parasitics (unrouted or open?):
             core_trunk_west66384, test_clk_west66382, test_clk_repeater_net66381, test_clk_repeater_net66379, ...
    FAIL  lvs          10 of 11 items passed
        fail opens: 16 opens: test_clk_west66382 is in 2 pieces, the smallest with test_clk_west66383/X (23.76, 625.59),
             core_group3_centre0_arm1_net is in 2 pieces, the smallest with tap_balance21_delay66654/A (4530.48, 856.17), ...

These are real opens in the routed wires: in the extracted network of
``core_group1_centre1_arm0_net`` the driver's part and the load's part
are not joined by any resistor. The flow's layout before the repair passes
``parasitics`` (its decks were not run), so the repair's rerouting is the
likely cause, although most of the 16 nets were not edited by the repair;
it was not traced. The same nets stop ``make handoff`` at its Liberty
check. Because of the opens this layout does not become the layout of
record, which stays runs/020's variant ``eco`` (LVS clean), and the
figures below, which rest on the open nets' partial parasitics, are
estimates of what the structure gives.

``make clock-report`` after the repair:

.. list-table:: Clock trees after the repair (ns)
   :header-rows: 1

   * - Figure
     - Before the repair
     - After
   * - ``clk`` group skew, slow
     - 0.421 to 0.503
     - 0.329 to 0.778
   * - ``clk`` domain skew, slow
     - 0.832
     - 0.804
   * - ``clk`` insertion, slow
     - 2.617 to 3.449
     - 2.882 to 3.686
   * - ``clk`` domain skew, fast
     - 0.449
     - 0.458
   * - shift group skew, slow
     - 0.421 to 1.187
     - 0.358 to 1.007
   * - test clock insertion, slow
     - up to 3.965
     - up to 4.009

The balance on the extraction did not close the gap between groups, and in
group 2 it overshot: that group's latest registers moved from 3.173 to
3.686 ns. ``flow/clock_eco.tcl`` sizes its delay from the cells' delays
with a light load, as the placement-stage balance does, and on routed wires
the cells it chose took more. The fabric registers of shift group 0 still
arrive about 0.7 ns before its core registers, because the test-mode
balance of the fabric tree ran only on the placement estimate.

What was not run or is left
---------------------------

- The cause of the 16 opens after the repair, and ``lvs`` on the flow's
  layout before it.
- ``clocks`` on the repaired layout did not finish before this record;
  on the flow's layout it read port skew within 0.5 ns in func and clock
  pins at up to 162.0 ps (above).
- The flow of ``main`` at this record's commit differs from the flow of
  this layout in two stages that were not routed: the scan-enable tree
  (``d1b3e3e``) and the 4 um TopMetal2 straps (``55711b8``, Grid margin
  and supply taps). ``make final`` from a clean checkout has not run.
- IR drop for either workload on this layout.
- A one-piece ``signoff run --record``.
- Insertion: the structure takes 15 cells from ``clk`` to a register, and
  the test clock's 3.3 mm from its pin to the core multiplexer add 0.8 ns.
  A trunk without its repeater between the multiplexer and the trunk taps,
  and a fabric-tree balance on the extraction, are the next steps, with the
  delay of the extraction-stage balance measured on routed wires rather
  than taken from light-load figures.
