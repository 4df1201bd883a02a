Decks, clocks and IR on the second routed pass
==============================================

The decks and the checks that had not finished in runs/014 ran again on
its database and GDS (flow ``d4c20c6``), unchanged: ``signoff run
--only decks`` on 4 jobs (1 h 32 min) and ``--only
clocks,ir,routing,macros,sdc,constrained,exceptions`` on 3 jobs (2 h
21 min), each with its own ``--out`` folder, while ``make eco`` ran on 8
threads. ``make clock-report`` then read the extracted parasitics of
runs/014.

Decks
-----

.. code-block:: text

    drc  gds/wires: 0 shapes of the database are missing from the GDS
    drc  deck: ran 590 KLayout rules
    drc_violations 0
    lvs  opens 0, shorts 0, ports 0 faults
    lvs  top/freesia_tm: compared 1449562 instances, 133363 nets and 491 ports
    note: black boxes, not checked inside: RM_IHPSG13_1P_1024x16_c2_bm_bist, RM_IHPSG13_1P_1024x64_c2_bm_bist (the kit's)
    note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    note: density was not checked

DRC and LVS both pass on the GDS of runs/014. Their only failed item was
the pending row of each, which a passing check must not have, so both rows
are gone from ``signoff/pending``. The kit's extra DRC rules and the
density rules did not run, and the SRAMs are checked only at their edges.

Other checks
------------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures
   * - ``macros``
     - pass, 11 of 11
     -
   * - ``routing``
     - pass, 6 of 6
     - 14,265,491 um of signal wire, 1,141,513 vias, 0 router violations
   * - ``ir`` (traffic)
     - pass, 2 of 2
     - VSS 1.550% (18.6 mV), VDD 1.511% (18.1 mV), limit 1.6%
   * - ``sdc``, ``constrained``, ``exceptions``
     - pass (31, 26 and 3 items)
     - 18 exceptions over 85,078 endpoints
   * - ``clocks``
     - open, 21 of 27
     - see below

``clocks`` failed on three kinds of item:

.. code-block:: text

    fail port_skew/func/slow_1p08V_125C/clk: 0.53757 ns (at most 0.5), g_dir[1].u_rx_lane.head[11]$_DFFE_PN0P_/CLK at 3.408, mean 2.87; 19 of 612 port registers over
    fail slew/func/typ_1p20V_25C: 162.33 ps (at most 150), g_dir[3].u_rx_lane.u_beat_buffer.data[257]$_DFFE_PN0P_/CLK; 127 of 21935 pins over
    fail port_skew/capture/slow_1p08V_125C/test_clk: 1.2391 ns (at most 0.75), u_ahb_bridge.irq$_DFF_PN0_/CLK at 2.383, mean 3.623; 84 of 723 port registers over

Against runs/008 the clock-pin slew fell from 694.9 to 162.3 ps. In
capture mode the AHB fabric's registers see the test clock about 1.2 ns
before the core's mean at the slow corner: the fabric tree and the core
trees are not built to one insertion target in the test modes.

Clock report
------------

``make clock-report`` on the extracted parasitics of runs/014 (slow
corner, functional mode):

.. code-block:: text

    clock_report: FAIL func slow  clk        group 0    5307 pins, insertion 2.622-4.695 ns, skew 2.073 ns
    clock_report: FAIL func slow  clk        group 1    5493 pins, insertion 2.942-3.836 ns, skew 0.894 ns
    clock_report: FAIL func slow  clk        group 2    5473 pins, insertion 2.730-3.358 ns, skew 0.628 ns
    clock_report: FAIL func slow  clk        group 3    5488 pins, insertion 2.494-3.052 ns, skew 0.558 ns
    clock_report: PASS func slow  hclk       domain      186 pins, insertion 1.055-1.218 ns, skew 0.163 ns
    clock_report: FAIL shift slow  shift_clk0 group 0    5491 pins, insertion 2.503-5.495 ns, skew 2.992 ns core 3.422-5.495 fabric 2.503-2.666

At the fast corner groups 1 to 3 of ``clk`` pass (skew 0.275 to
0.535 ns) and group 0 fails (1.394 ns). A scratch STA session on the same
parasitics listed the latest ``clk`` pins: about 100 pins arrive after
4.0 ns, all in receive lane 0's beat buffer, transmit lane 0's
``transport_meta`` and scheduler 0's ``deq_class``. Their clock path
gains 1.65 ns in one stage, from ``core_group0_level3_5`` to
``core_group0_level2_41``. That level-3 buffer sits at x = 2,690 um and
drives seven level-2 buffers spread over 1.7 mm by 1.0 mm, so the scripted
tree leaves one net of over a millimetre unbuffered in group 0. These
late pins are the capture ends of the functional hold misses of runs/014
inside receive lane 0 and from bank 3 to transmit lane 0. The tree script
needs a bound on the span of a level's net, which the next build of the
trees has to take up.

Shift workload
--------------

``make ir-shift`` (``signoff/freesia_tm_shift.toml``, ``--only
power,ir``, 41 minutes on 4 jobs) ran on the same database and passed:

.. code-block:: text

    power  38.47 mW on the run test=shift_power, mode shift, corner typ_1p20V_25C
    drop/VSS pass 0.374 % (at most 1.6), 4.49 mV at clk_repeater64051
    drop/VDD pass 0.36283 % (at most 1.6), 4.35 mV at _352300__copy20

The traffic workload is the worse one here too, at 1.550% against the
limit of 1.6% (2% at 1.25 times the workload's power).
