Repair in every mode on the routed database
===========================================

``make eco`` repaired the routed database of runs/014 as the flow variant
``eco`` (``flow/eco.tcl`` at commit ``c0c6df8``, 8 threads).
It read the parasitics that ``signoff`` had extracted from runs/014 into
each of six scenes (func, shift and capture at the slow and fast corners),
repaired slew, capacitance and fanout, then setup in the functional mode,
then hold in all three modes, legalised the new cells around the locked
old ones, rerouted the touched nets and repaired antennas. This was its
first run on the full design.

Setup repair on extracted parasitics
------------------------------------

The first attempt ran the setup repair on all 681 failing endpoints. It
took WNS from -1.932 to -0.585 ns in about 20 iterations and then stayed
there, on ``u_scrubber.request_valid[3]``, at about 20 s an iteration:
with extracted parasitics every new net lacks parasitics, so each
rebuffering move failed (RSZ-0075) and only resizing was left. It was
stopped after 35 minutes. A second attempt with ``-max_iterations 40``
went past 54 iterations and was stopped too. The ECO now repairs setup on
the worst endpoints only (``-repair_tns 0``) with ``-max_iterations 40``
(``SETUP_REPAIR_ITERATIONS`` in ``flow/Makefile``); that took 8 minutes.

The run
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Electrical repair
     - 65 slew, 53 fanout and 95 capacitance violations found; 30 cells
       resized, 109 buffers in 197 nets
   * - Setup repair (func)
     - 31 cells resized, 8 pin swaps; WNS -1.932 to -0.569 ns at the slow
       corner
   * - Hold repair (every mode)
     - 2,612 new hold buffers, 3,991 in all (2.45% of cell area)
   * - Legalisation
     - 133,149 cells locked, 2,798 free to move
   * - Routing
     - 4,427 nets touched, 1,706 wires cleared; detailed routing to 0
       violations; antenna rounds found 100, 3 and 1 nets, and 0 after the
       third
   * - Time
     - 2 h 9 min to the filled database, then the flow's report and GDS

The repairing session's own figures before and after hold repair, on the
extracted parasitics of runs/014 (new nets without parasitics):

.. code-block:: text

    repair_modes: before func    slow setup  -0.569 ns (TNS   -68.756,   355 ends)  hold  -0.512 ns (TNS   -21.201,    52 ends)
    repair_modes: before func    fast setup   3.321 ns (TNS     0.000,     0 ends)  hold  -0.681 ns (TNS   -65.430,   416 ends)
    repair_modes: before shift   slow setup   6.170 ns (TNS     0.000,     0 ends)  hold  -2.035 ns (TNS  -295.770,   466 ends)
    repair_modes: before shift   fast setup   8.471 ns (TNS     0.000,     0 ends)  hold  -2.158 ns (TNS -1100.140,   900 ends)
    repair_modes: before capture slow setup   8.347 ns (TNS     0.000,     0 ends)  hold  -0.986 ns (TNS   -55.121,   168 ends)
    repair_modes: before capture fast setup  10.206 ns (TNS     0.000,     0 ends)  hold  -0.964 ns (TNS  -115.776,   570 ends)
    repair_modes: after  func    slow setup  -0.569 ns (TNS   -93.574,   476 ends)  hold   0.186 ns (TNS     0.000,     0 ends)
    repair_modes: after  func    fast setup   2.970 ns (TNS     0.000,     0 ends)  hold   0.016 ns (TNS     0.000,     0 ends)
    repair_modes: after  shift   slow setup   2.387 ns (TNS     0.000,     0 ends)  hold  -0.370 ns (TNS    -2.020,     9 ends)
    repair_modes: after  shift   fast setup   7.428 ns (TNS     0.000,     0 ends)  hold  -1.341 ns (TNS  -279.748,   649 ends)
    repair_modes: after  capture slow setup   4.708 ns (TNS     0.000,     0 ends)  hold   0.213 ns (TNS     0.000,     0 ends)
    repair_modes: after  capture fast setup   9.080 ns (TNS     0.000,     0 ends)  hold  -0.007 ns (TNS    -0.007,     1 ends)

The shift-mode hold left in the session is of two kinds. The receive-ready
inputs ``tx1_ready`` to ``tx3_ready`` reach clock-gate enables (up to
-1.341 ns fast), where the repair would cost the functional setup of the
same enables. The AHB bridge's ``fabric_addr`` to ``reg_addr`` registers
(-0.370 ns slow, -1.128 ns fast) cross from the fabric tree to the core
tree of shift group 0, whose insertion differ by about 1 to 3 ns
(runs/017). The session's shift constraints resolve their port budgets
on placement parasitics, so its shift figures differ from sign-off's,
which are below.

Sign-off
--------

``signoff`` ran on the variant with ``-D variant=eco`` in three groups,
each with its own ``--out`` folder.

The logic, function and project group (``--out build/signoff/eco-logic``,
4 jobs, 41 minutes) on the variant's final netlist:

.. code-block:: text

    PASS  lock, design, size, structure, bench (15 of 15), coverage (3 of 3), crossings (10 of 10)
    PASS  equiv        6 of 6 items passed, 902 s
    FAIL  gatesim      20 of 21 items passed, 1703 s
            fail pending/*: nothing fails under the pending row freesia_tm:gatesim: remove the row
    PASS  mutants      2 of 2 items passed, 2340 s
    PASS  rtl          7 of 7 items passed, 2366 s
    PASS  goals        1 of 1 items passed
    OPEN  record       0 of 1 items passed

Every gate-level run passes on the ECO's final netlist, with the AHB
monitor of runs/016, so the ``gatesim`` row is gone from
``signoff/pending``. ``equiv`` proves the ECO's netlist equal to the
synthesised one, and ``crossings`` passes with the new buffers.

Own scripts on the variant's final database:

.. code-block:: text

    utilisation: FAIL 50.94% (136115 cells 2659194 um2, 16 macros 2748959 um2, core 10616002 um2), target 52.0% +- 1.0
    hold_share: PASS func 2.45% (3991 hold buffers, 65168 of 2659194 um2), 2.25% on paths timed for hold in this mode (3670 buffers)
    hold_share: PASS shift 2.45% (3991 hold buffers, 65168 of 2659194 um2), 1.96% on paths timed for hold in this mode (3197 buffers)
    hold_share: PASS capture 2.45% (3991 hold buffers, 65168 of 2659194 um2), 1.96% on paths timed for hold in this mode (3197 buffers)
    scan_chains: lengths 1367 to 1373, group counts 5481, 5491, 5469, 5484, 0 scan flops on no chain
    SCAN PASS: 16 chains

The chain description written from the variant equals ``doc/scan_chains.rst``
but for the variant's name, and the shift simulation passes on every chain
of the ECO's netlist. The new cells raise utilisation from 50.52% to
50.94%, still under the band.

The timing and layout group (``--out build/signoff/eco``, 6 jobs) gave,
by 77 minutes:

.. code-block:: text

    PASS  placement, power (5 of 5), grid (7 of 7), parasitics (3 of 3), corners (15 of 15)
    FAIL  antenna      1 of 2 items passed
            fail pending/*: nothing fails under the pending row freesia_tm:antenna: remove the row
    OPEN  electrical   13 of 28 items passed
            fail slew/func/slow_1p08V_125C: 75 pins over; worst g_dir[2].u_rx_lane.u_beat_buffer.bank_req[17]$_DFFE_PN0P_/D 3.941 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 69 pins over; worst fanout67804/X 559.6 fF (at most 300)
    OPEN  slack        51 of 57 items passed
            fail setup/func/slow_1p08V_125C: -1.5039 ns (at least 0), rx3_data[9] to g_dir[3].u_rx_lane.head[15]$_DFFE_PN0P_/D; 690 of 51175 endpoints miss
            fail hold/func/fast_1p32V_m40C: -0.053957 ns (at least 0), g_dir[1].u_tx_lane.tag_pipe[4]$_DFF_PN0_/Q to g_dir[2].u_tx_lane.transport_data[53]$_DFFE_PN0P_/SCD; 1 of 51102 endpoints miss
            fail setup/shift/slow_1p08V_125C: -0.20622 ns (at least 0), scan_in[11] to g_dir[1].u_rx_lane.u_cell_list.ring[121]$_DFFE_PN0P_/SCD; 1 of 50356 endpoints miss
            fail hold/shift/fast_1p32V_m40C: -0.053959 ns (at least 0), same path; 3 of 50347 endpoints miss
            fail hold/capture/fast_1p32V_m40C: -0.053957 ns (at least 0), same path; 2 of 50341 endpoints miss
            fail output_hold/capture/fast_1p32V_m40C: -0.014625 ns (at least 0), u_ahb_slave.hrdata[1]$_DFFE_PN0P_/Q to hrdata[1]; 1 of 207 endpoints miss

The antenna net of runs/014 is gone, so ``antenna`` passes and its row is
removed.

.. list-table:: Worst slack from sign-off, before (runs/014) and after the ECO
   :header-rows: 1

   * - Mode and corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func, slow
     - -1.932 (594)
     - -1.504 (690)
     - -0.512 (52)
     - +0.186
   * - func, typical
     - met
     - +1.237
     - -0.592 (124)
     - +0.064
   * - func, fast
     - met
     - +2.737
     - -0.681 (393)
     - -0.054 (1)
   * - shift, slow
     - met
     - -0.206 (1)
     - -1.237 (418)
     - +0.214
   * - shift, typical
     - met
     - +3.601
     - -1.076 (514)
     - +0.064
   * - shift, fast
     - met
     - +5.699
     - -0.964 (678)
     - -0.054 (3)
   * - capture, slow
     - met
     - +0.895
     - -0.986 (95); output -0.574 (35)
     - +0.214; output +0.507
   * - capture, typical
     - met
     - +4.948
     - -1.029 (196)
     - +0.064
   * - capture, fast
     - met
     - +7.247
     - -0.964 (464)
     - -0.054 (2); output -0.015 (1)

Slack in ns, failing endpoints in brackets; each cell is the worst over
the scene's register, latch and output checks of that kind.

Hold is met or within 0.054 ns everywhere, and slew and capacitance
misses fell from 262 and 104 to 75 and 69 at the slow corner. Functional
setup is still short by 1.5 ns. Its worst paths start at input ports, and
on them the ECO put chains of up to eight ``sg13g2_dlygate4sd3_1`` cells,
for the shift-mode input hold that its session saw:

.. code-block:: text

                                  4.0000    7.0030 v input external delay
         3   29.9274    0.0583    0.0369    7.0399 v rx3_data[9] (in)
         1   58.3430    0.3242    0.8933    7.9332 v hold68416/X (sg13g2_dlygate4sd3_1)
         1   50.5333    0.2861    1.0165    8.9498 v hold68294/X (sg13g2_dlygate4sd3_1)
         1   40.7871    0.2385    0.9577    9.9075 v hold68417/X (sg13g2_dlygate4sd3_1)

The session timed the new cells without wire parasitics and its shift
port budgets on placement parasitics, so it saw neither this setup cost
nor the true shift hold. The other half of the failing endpoints start in
the queue manager's free list (105) and link table (98). A second round on
the variant's own parasitics, with the input hold cells sized against the
functional setup, is the next step; it has not run.

The decks ran on the variant's GDS in a group of their own (4 jobs,
1 h 45 min) and passed:

.. code-block:: text

    PASS  lvs          11 of 11 items passed, 5983 s
    PASS  drc          3 of 3 items passed, 6278 s
    lvs  top/freesia_tm: compared 1440549 instances, 136084 nets and 491 ports
    note: black boxes, not checked inside: RM_IHPSG13_1P_1024x16_c2_bm_bist, RM_IHPSG13_1P_1024x64_c2_bm_bist (the kit's)
    note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    note: density was not checked

``macros`` passed too (11 of 11). When this was written ``clocks``,
``ir``, ``routing`` and the SDC checks of the timing group had not
finished on the variant; their verdicts on runs/014 are in runs/017, and
the ECO changed neither the clock trees nor the grid. No one-piece
``signoff run --record`` has run on the variant, so ``record`` stays open.
The layout pictures in runs/ are still those of runs/014.
