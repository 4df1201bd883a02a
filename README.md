# Freesia-TM

Freesia-TM is the packet aggregation engine of a split-mount microwave hub
SoC. It switches packets between the hub's four radio directions: four
receive lanes reassemble radio-frame fragments, a classifier maps VLAN
priority or DSCP to a class and the VLAN ID to an egress direction, eight
striped SRAM banks with SEC-DED protection hold the packets as chains of
64-byte cells, a queue manager keeps per-class packet lists and a free list,
and four strict-priority schedulers with token-bucket shapers feed the
modulators. Software reaches it over AHB-Lite on its own clock. It is built
in IHP SG13G2 for 100 MHz as one flat block, `freesia_tm`, with 16 SRAMs and
staggered-clock scan.

![Routed design, units by colour](runs/final.png)

![Routed design, Metal2 to TopMetal2](runs/routed.png)

The first picture colours the routed design's cells by unit: banks grey
(SRAMs) with their slices in blue, receive lanes green, transmit lanes
orange, schedulers red, the queue manager purple, the classifier light blue
and the control and test logic gold; only flops keep their unit's name after
flat synthesis, so logic gates are light grey. The second shows the routing
layers of the GDS in the kit's colours.

## Targets and results

Figures come from the RTL of commit `0af782e` (frozen, see below) and the
runs named in each row. The routed figures come from the third routed pass
(flow commit `10a1c7a`, [runs/019](runs/019-third-routed-pass.rst), rebuilt
and signed off in [runs/020](runs/020-signoff-third-pass.rst)) and from its
repair in every mode, the flow variant `eco` (runs/020), judged by
`signoff` with extracted parasitics. Rows that name an older run were not
measured again.

| Target (specification) | Measured | Run |
|---|---|---|
| Throughput 1000 words per 1000 cycles on every lane port (64-byte workload) | 1000 | `make bench`, run `test=workload` |
| Every bench run passes, on RTL and netlists | 10 of 10 runs, 15 of 15 items; `gatesim` 20 of 20 on the synthesised and the ECO's final netlist | `make bench`, [runs/020](runs/020-signoff-third-pass.rst) |
| Mutants: 26 of 30 over all modules, 14 of 20 in control logic | 28 of 30, 18 of 20 (27 of 30 by the top-level bench alone) | `make mutants`, [runs/013](runs/013-mutant-survivors.rst) |
| Coverage: 90% of lines and branches | 98.9% lines, 98.2% branches | `make coverage` |
| No control output unknown after reset | 0 of 1,489 cycles | `make fourstate` |
| Size: the specification's ceiling of 192,000 cells, twice the corrected estimate of 96,000 logic cells | 95,701 logic cells; the size check passes | [runs/020](runs/020-signoff-third-pass.rst) |
| Outline 3.5:1, long axis east-west, die area at most 11,000,000 um2 | 6,125 x 1,750 um (10,718,750 um2) | [runs/019](runs/019-third-routed-pass.rst) |
| Utilisation 52% | 51.92% routed after the ECO (51.56% before), against 52% +- 1 | [runs/020](runs/020-signoff-third-pass.rst) |
| Setup and hold met in func, shift and capture at the slow and fast corners, routed | missed after the ECO: func setup -1.990 ns (slow, 1,231 endpoints); hold -0.185 ns at the fast corner in func (2) and capture (9), -0.401 ns in shift (fast, 41) and -0.184 ns (typical, 4); met elsewhere, capture output hold included. Before the ECO: func setup -2.935 ns, hold down to -1.294 ns | [runs/020](runs/020-signoff-third-pass.rst) |
| 16 scan chains within 10%, groups within 10%, lockup latches | 1,361 to 1,379 flops, groups 5,447 to 5,516, 4 lockup latches; shift simulation of every chain passes on the final netlist | [runs/020](runs/020-signoff-third-pass.rst), `doc/scan_chains.rst` |
| Clock insertion at most 3.0 ns | missed: `clk` 2.61 to 4.28 ns routed at the slow corner, 1.17 to 2.32 ns fast; `hclk` 1.07 to 1.24 ns; shift groups 2.62 to 5.29 ns slow (ECO variant, `make clock-report` on its parasitics) | [runs/020](runs/020-signoff-third-pass.rst) |
| Skew 0.6 ns per domain and shift group | missed: `clk` groups 0.497 to 1.504 ns slow, 0.220 to 1.025 ns fast; `hclk` 0.170 ns; shift group 0 2.671 ns slow (ECO variant) | [runs/020](runs/020-signoff-third-pass.rst) |
| Hold buffers under 10% of cell area in every mode | 2.40% (3,917 buffers) after the ECO, 1.10% before | [runs/020](runs/020-signoff-third-pass.rst) |
| Static IR drop 2% per rail at 1.25 times the worse workload (limit 1.6% at the workload's power) | traffic 1.542% (VDD, the worse; 161.6 mW) after the ECO, 1.535% before; shift 0.371% (39.14 mW) after the ECO | [runs/020](runs/020-signoff-third-pass.rst) |
| DRC and LVS clean | DRC 0 violations (590 rules; the kit's extra rules and density not run), LVS clean (136,304 nets, 491 ports) on the ECO variant | [runs/020](runs/020-signoff-third-pass.rst) |

## Status

The RTL is frozen at commit `0af782e`. From here an RTL change needs a
reason from a report, a review or a failing test, and the runs/ record that
follows names it. None has been made since.

Closed: the specification and interface (`doc/`), the two Murphi models of
the buffer protocol, the full RTL at full size, the self-checking testbench
and reference model, constraints for the three modes, the flow from
synthesis to GDS with its own synthesis, floorplan, macro, pin, grid, scan
and clock scripts, placed timing in every mode within 5% of each period,
the scan chains, the hold-buffer share, power and IR drop for both
workloads (runs/008).

Earlier routed passes: runs/014 (flow `d4c20c6`) and its ECO, runs/018,
whose database no longer exists. The third routed pass
([runs/019](runs/019-third-routed-pass.rst)) sized the die for 52%
utilisation and capped the third clock-tree level at 900 um; it was
rebuilt from an empty build folder with the same figures and signed off
in [runs/020](runs/020-signoff-third-pass.rst). `make eco` then repaired it
in every mode on sign-off's extracted parasitics: 2,155 new hold buffers,
103 buffers and 29 resized cells, rerouted to zero routing violations.
That layout's variant `eco` holds the figures of the targets table until
the sign-off of runs/024 is recorded.

The fourth routed pass, [runs/023](runs/023-clock-structure.rst), builds
the clock trees as a structure (scan groups cut by location, repeated arms
on a double-width rule from each group gate to taps in the three logic
bands, clustering only below the taps) and was repaired by the ECO stage
with the timing view of [runs/022](runs/022-eco-timing-view.rst). On
sign-off's extraction its `clk` groups read 0.33 to 0.50 ns of skew
(runs/020: up to 1.50 ns) and its functional setup -0.993 ns after the
ECO (runs/020: -1.990 ns), but its ECO left 16 opens on double-width clock
nets, so `lvs` and `parasitics` fail on it and it did not become the
layout of record. `runs/clock_tree.png` shows its trees.

The release build, [runs/024](runs/024-release-build.rst), ran `make final`
from a clean checkout with the clock structure, the scan-enable tree and
the 4 um TopMetal2 straps. Its ECO stage routes the former double-width
clock nets again whole, because the router wrote back partly rerouted nets
under that rule with gaps (16 in runs/023, one in this build's first try).
The result has no open net: `parasitics` passes on `signoff`'s extraction,
`make handoff` wrote and read back every view, and the views in `views/`
and the three pictures above are its own. Its ECO session read functional
setup at -0.643 ns and hold met in every scene, and a trial of the same
ECO stage on runs/023's layout read -0.980 ns of setup and hold met on
`signoff`'s timing. `make signoff` with `--record` on this layout gave SIGNOFF OPEN: 27 checks
pass (among them `lvs`, `drc`, `antenna`, `parasitics`, `routing`, `ir` at
0.964% on VDD and 0.933% on VSS, `gatesim` and `rebuilt`), and `slack`
(func setup -1.317 ns at the slow corner on 581 endpoints, shift hold
-0.014 ns on one input at the fast corner), `clocks` (clock-pin slew
168.4 ps, capture port skew 1.005 ns) and `electrical` (52 slew and 73
capacitance misses at the slow corner) stay open. `runs/signoff.csv` is
this run's record. The targets table above still gives runs/020's figures,
and runs/024 gives this layout's. This layout (variant `eco` of `make final` at this
commit) is the layout of record.

Closed on the layout of record (runs/020): `size`, `structure`,
`crossings`, `equiv`, `rtl` (the next states of 639 of 23,248 registers
rest on 64 random runs of 20,000 cycles rather than a proof), `gatesim`
(20 of 20),
`lvs` (11 of 11) and `drc` (3 of 3; the kit's extra rules and density not
run), `power`, `placement`, `grid`, `macros`, `parasitics` and `corners`;
utilisation (51.92%), the hold-buffer share, the scan chains and their
shift simulation pass the own scripts. `bench`, `coverage` and `mutants`
pass on the RTL. `routing`, `ir` (1.542% on VDD for the traffic
workload, against 1.6%; 0.371% for the shift workload), `sdc`,
`constrained` and `exceptions` pass too.

Open, each with its figure in runs/020 and, for signoff's checks, a row in
`signoff/pending`:

- Functional setup misses by 1.99 ns at the slow corner (1,231
  endpoints), on the paths between the receive lanes, the queue manager
  and the banks; it is met at the typical and fast corners. Hold misses
  by 0.185 ns in func and capture at the fast corner (2 and 9
  endpoints) and by 0.401 ns in shift (41 endpoints, the inputs
  `tx1_ready`, `tx0_ready` and `mod1_profile`). A second ECO round on it
  (variant `eco2`, runs/020) reached -1.730 ns of setup, hold within
  0.269 ns and no antenna violation on `signoff`'s timing and layout
  groups; its decks and logic checks have not run.
- The clock trees: on the extracted parasitics `clk` groups reach
  1.504 ns of skew and 4.28 ns of insertion at the slow corner, against
  0.6 and 3.0 ns (runs/023's structure: groups within 0.6 ns before its
  ECO, insertion up to 3.45 ns for `clk` and 3.97 ns for the test clock). The flow balances its trees on a placement estimate
  that reads the tree wires at about two thirds of their extracted load,
  and its level-4 nets span up to 1.9 mm unbuffered. `clocks` also fails
  on port-register skew (0.724 ns against 0.5 in func, 1.457 ns against
  0.75 in capture) and clock-pin slew (174.7 ps against 150 at the
  typical corner). runs/020 gives the cause and a trial of shorter upper
  nets (`CTS_TOP_LOADS`, `CTS_SPREAD_CHAINS`), judged at global routing
  only.
- Electrical limits after the ECO: 27 slew and 87 capacitance misses at
  the slow corner (228 and 128 before).
- One antenna net after the ECO (ratio 286 against 200 on a scan-enable
  net); the flow's layout before it passes.
- `signoff run` has not run in one piece with `--record` on the layout of
  record, so `runs/signoff.csv` holds the figures of runs/008.
- Four mutant survivors change no port and no SRAM pin in any run;
  runs/013 gives each reason, and whether the link table's entry 7 can be
  reached is not proved.

The design is not signed off.

## Using the repository

The project needs these tools, all on the build machine's path: `signoff`
(the sign-off command, which judges every check), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ihp-sg13g2 platform, the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`, Yosys with its slang front end, Verilator, Icarus
Verilog, OpenROAD, KLayout, and Rumur (Debian package `rumur`) for the
protocol models.

| Command | What it does | Time |
|---|---|---|
| `make -j3 ci` | The test command of every landing (`.ci/run` calls it): lock, design and bench, mutants, coverage, the four-state check, the flow through placement with the scan chains, `signoff run --early` on the placed database and the floorplan and scan check | see `runs/ci.rst` |
| `make bench` | Every bench run on the RTL through `signoff` | about 1.5 minutes |
| `make mutants` | 50 mutants drawn by `signoff`, each run against the top-level bench and the SRAM-check bench | about 20 minutes on 3 cores |
| `make coverage` | Line and branch coverage of the bench | about 2 minutes |
| `make fourstate` | Four-state reset check in Icarus | about 2 minutes |
| `make units` | The unit benches of the bank, queue manager, transmit lane, control and receive lane | about 25 minutes |
| `make model` | Both Murphi models, outside CI | about 5 minutes |
| `make synth`, `floorplan`, `place`, `cts`, `route` | Flow stages of the variant `base` under `build/flow` | see `runs/` |
| `make final` (or `make eco`) | The layout of record: the flow routes the variant `base` to GDS, `signoff` extracts its parasitics with the kit's rules (`build/signoff/extract`), and `flow/eco.tcl` balances the clock trees and repairs every mode on them, rerouting what changed, as the variant `eco` that `signoff` judges by default | about 95 minutes of flow on 12 threads and 75 of repair on 6 (runs/020), with the extraction between |
| `make early`, `make check-floorplan` | Constraint and tap check, floorplan and scan check on the placed database | |
| `make signoff` | `make final` and `make handoff`, then every check of `signoff` and the shift-workload IR, then the four-state run, the chain description and shift simulation, and the clock, hold-share and utilisation scripts | about three hours of flow, then over an hour of `signoff`; run nothing beside it (in one piece with two IR runs beside it, `signoff` ran out of the machine's 47 GB, and its decks were stopped for memory beside an ECO session in runs/020) |
| `make eco-view` | Load the final database of `ECO_FROM` as `make eco` does, stop before the repair, and compare each scene's worst 100 setup and hold endpoints with sign-off's timing of the same database (`SIGNOFF_PARASITICS` and the `timing` folder beside it, by default the extraction of `make final`); it fails on a difference over 20 ps ([runs/022](runs/022-eco-timing-view.rst)) | about 15 minutes on 4 threads |
| `make eco-timing` | The repair of `make eco` alone, without legalisation or routing, with its report of what the hold repair cost in setup | about 16 minutes on 4 threads |
| `make handoff` | Build the hand-off views of the layout of record in `build/handoff` and read each back (below) | about 10 minutes on 4 threads |
| `make scan-chains`, `scan-sim`, `clock-report`, `hold-share`, `utilisation`, `ir-shift`, `power-taps` | Each of those own checks alone on the final database (`clock-report` reads the parasitics of the last `signoff` run) | |
| `make pictures` | The two layout pictures of `runs/` from the final database and GDS, and the IR drop map `runs/ir.png` from the last `signoff` run | about 1 minute |

`make handoff` builds the views for chip integration from the layout of
record and its own `signoff` extraction of it in `build/signoff/views`, and
builds them again only when the layout or that extraction is newer. For another layout, set the flow variant in
`HANDOFF_VARIANT` and the folder of its extraction in `HANDOFF_PARASITICS`.
It writes these files to `build/handoff` and prints what it wrote.

| File | View |
|---|---|
| `freesia_tm.gds` | Layout |
| `freesia_tm.v`, `freesia_tm.pg.v` | Final netlist, and the same with supply pins on every cell for LVS |
| `freesia_tm.lef` | Abstract with the signal pins as placed, the supply pins on TopMetal1 and TopMetal2 at the six taps per rail, obstructions of Metal1 to Metal5 over the core and wherever a wire runs outside it, and the supply straps as obstructions elsewhere |
| `freesia_tm_slow_1p08V_125C.lib`, `_typ_1p20V_25C.lib`, `_fast_1p32V_m40C.lib` | Timing model of the functional mode, with the block's area and leakage |
| `freesia_tm_slow_1p08V_125C.spef`, `_typ_1p20V_25C.spef`, `_fast_1p32V_m40C.spef` | Sign-off's parasitics |
| `freesia_tm_func.sdc`, `_shift.sdc`, `_capture.sdc`, `freesia_tm_ports.sdc` | Constraints at the block's ports for each mode, copied from `constraints/integration` |
| `power_taps.toml` | The taps as `scripts/power_taps.tcl` prints them from the layout |

Each timing model is written in an OpenROAD session of its own with one
corner loaded, on sign-off's parasitics and without port drivers. The views
are then read back: OpenROAD checks the LEF's pins, taps and obstructions,
KLayout the GDS's outline and cells, and OpenSTA times each model with the
functional constraints in `tests/cases/handoff/freesia_tm_top.v`, which
puts registers on four inputs and four outputs of the block. Any error
stops make. On the eco variant of runs/020 it took 9 to 10 minutes with 4
threads, and each OpenROAD session used up to 3.2 GB.

The LEF abstract and the three timing models are also committed in
`views/`, and sign-off's `rebuilt` check compares them with those in
`build/handoff`. After the layout of record changes, run `make handoff`,
copy the four files to `views/` and commit them.

`build/` is scratch space: make it a link to a cache folder if you want
results kept outside the checkout. A fresh checkout dates every file at
the checkout, so the flow would take the stages saved in such a folder for
stale; `make restore-mtimes` dates each tracked file by its last commit
first, so that a stage is redone only when a commit or an edit changed one
of its inputs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `freesia_tm` |
| `tb/`, `model/` | Top-level testbench, reference model, Murphi models in `model/murphi` |
| `tests/` | Four-state check, unit benches, SRAM-check bench, scan shift simulation, bad inputs for the own checks in `tests/cases` |
| `constraints/` | SDC for the `func`, `shift` and `capture` modes, the flow's SDC, and the modes' constraints at the block's ports for integration in `constraints/integration` |
| `views/` | LEF abstract and timing models of the layout of record, written by `make handoff` |
| `flow/` | Flow settings and Tcl hooks |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `scripts/` | Floorplan and scan check, chain description, clock, hold-share and utilisation checks, clock skew on global-route parasitics (`clock_groute.tcl`), supply taps, placed timing summary, the hand-off timing table of the integration notes (`timing_table.py`), cell count, layout pictures, IR drop map, hand-off views and their read-back (`handoff_*`) |
| `doc/` | Specification, interface, design review, test plan, integration notes |
| `runs/` | Run table and records |
