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
runs named in each row. The routed figures come from the second routed pass
(flow commit `d4c20c6`, [runs/014](runs/014-second-routed-pass.rst)), or
from its repair in every mode, the flow variant `eco`
([runs/018](runs/018-eco-in-every-mode.rst)), where the row names that
run, judged by `signoff` with extracted parasitics.

| Target (specification) | Measured | Run |
|---|---|---|
| Throughput 1000 words per 1000 cycles on every lane port (64-byte workload) | 1000 | `make bench`, run `test=workload` |
| Every bench run passes, on RTL and netlists | 10 of 10 runs, 15 of 15 items; `gatesim` 20 of 20 on the synthesised and the ECO's final netlist | `make bench`, [runs/016](runs/016-gatesim-shift-exit.rst), [runs/018](runs/018-eco-in-every-mode.rst) |
| Mutants: 26 of 30 over all modules, 14 of 20 in control logic | 28 of 30, 18 of 20 (27 of 30 by the top-level bench alone) | `make mutants`, [runs/013](runs/013-mutant-survivors.rst) |
| Coverage: 90% of lines and branches | 98.9% lines, 98.2% branches | `make coverage` |
| No control output unknown after reset | 0 of 1,489 cycles | `make fourstate` |
| About 32,000 instances (locked ceiling 64,000, sign-off bar 1.5 times that) | 95,701 logic cells; the size check passes | [runs/014](runs/014-second-routed-pass.rst) |
| Outline 3.5:1, long axis east-west | 6,181 x 1,766 um | [runs/006](runs/006-fourth-placement.rst) |
| Utilisation 52% | missed: 50.94% routed after the ECO (50.52% before), against 52% +- 1 | [runs/018](runs/018-eco-in-every-mode.rst) |
| Setup and hold met in func, shift and capture at the slow and fast corners, routed | missed after the ECO: func setup -1.504 ns (slow, 690 endpoints), shift setup -0.206 ns (slow, 1), hold -0.054 ns at the fast corner (1 to 3 endpoints a mode), capture output hold -0.015 ns (fast); met elsewhere. Before the ECO: func setup -1.932 ns, hold down to -1.237 ns | [runs/018](runs/018-eco-in-every-mode.rst), [runs/014](runs/014-second-routed-pass.rst) |
| 16 scan chains within 10%, groups within 10%, lockup latches | 1,367 to 1,373 flops, groups 5,469 to 5,491, 4 lockup latches; shift simulation of every chain passes on the final netlist | [runs/014](runs/014-second-routed-pass.rst), `doc/scan_chains.rst` |
| Clock insertion at most 3.0 ns | missed: `clk` 2.49 to 4.70 ns routed at the slow corner (group 0 late by one long tree net), 1.10 to 2.58 ns fast; `hclk` 1.06 to 1.22 ns; shift groups 2.50 to 5.50 ns slow | [runs/017](runs/017-decks-and-clocks.rst) |
| Skew 0.6 ns per domain and shift group | missed: `clk` groups 0.558 to 2.073 ns slow, 0.275 to 1.394 ns fast; `hclk` 0.163 ns; shift group 0 2.992 ns slow | [runs/017](runs/017-decks-and-clocks.rst) |
| Hold buffers under 10% of cell area in every mode | 2.45% (3,991 buffers) after the ECO, 0.86% before | [runs/018](runs/018-eco-in-every-mode.rst) |
| Static IR drop 2% per rail at 1.25 times the worse workload (limit 1.6% at the workload's power) | traffic 1.550% (VSS, the worse), shift 0.374% (38.5 mW) | [runs/017](runs/017-decks-and-clocks.rst) |
| DRC and LVS clean | DRC 0 violations (590 rules; the kit's extra rules and density not run), LVS clean (136,084 nets, 491 ports) on the ECO variant; also clean on runs/014 | [runs/018](runs/018-eco-in-every-mode.rst), [runs/017](runs/017-decks-and-clocks.rst) |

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

The second routed pass ([runs/014](runs/014-second-routed-pass.rst))
built the current flow to GDS: synthesis that keeps equal flip-flops apart
([runs/009](runs/009-rtl-check.rst)), the scripted clock trees
([runs/010](runs/010-clock-trees.rst)) and the repair hooks of
[runs/011](runs/011-repair-in-every-mode.rst), with repair in every mode
off in the flow stages (`REPAIR_ALL_MODES = 0`). Global routing ended with
zero overflow and detailed routing with zero violations. `signoff` ran on
it in three groups; where a row above still names runs/008, that check had
not finished on the new layout when this was written, and runs/014 says
which.

`make eco` then repaired the routed database in every mode on the
extracted parasitics ([runs/018](runs/018-eco-in-every-mode.rst)): 2,612
hold buffers, 109 buffers and 61 resized cells, rerouted to zero
violations and zero antenna nets. The variant `eco` is the layout of
record; `signoff` judges it with `-D variant=eco`.

Open, each with its figure in the run named and, for signoff's checks, a
row in `signoff/pending`:

- Routed timing after the ECO ([runs/018](runs/018-eco-in-every-mode.rst))
  misses functional setup by 1.50 ns at the slow corner (690 endpoints).
  The worst paths start at input ports that now carry chains of hold
  cells, added for the shift-mode input hold, and in the queue manager's
  free list and link table. Hold misses by 0.054 ns at most (1 to 3
  endpoints at the fast corner in each mode), shift setup by 0.21 ns on
  one scan input, and capture output hold by 0.015 ns on `hrdata[1]`. A
  second ECO round on the variant's own parasitics has not run.
- Electrical limits after the ECO: 75 slew and 69 capacitance misses at
  the slow corner (262 and 104 before).
- Utilisation is 50.94%, outside the 52% +- 1 band; the die is sized by
  the runs/008 allowance (`FLOOR_GROWTH`), which the scripted trees no
  longer fill.
- `clocks` fails on runs/014 ([runs/017](runs/017-decks-and-clocks.rst)):
  clock-pin slew 162 ps against 150 ps on 127 pins, port registers
  0.54 ns from `clk`'s mean in func (limit 0.5) and 1.24 ns from the test
  clock's mean in capture (limit 0.75). The clock report shows group 0 of
  `clk` 2.07 ns wide at the slow corner, from one level-3 tree net over
  1.7 mm wide; the tree script needs a bound on a level's span.
- `signoff run` has not run in one piece with `--record` on runs/014, so
  `runs/signoff.csv` holds the figures of runs/008.
- Four mutant survivors change no port and no SRAM pin in any run;
  runs/013 gives each reason, and whether the link table's entry 7 can be
  reached is not proved.

Closed on runs/014: `rtl` (the synthesis of runs/009 made it pass, with
639 of 70,543 compare points resting on 20,000 random cycles rather than a
proof) and `equiv` (6 of 6); `bench`, `coverage`, `crossings`, `size` and
`structure`, `mutants` (2 of 2), `power` (5 of 5), `placement`, `grid` and `goals` pass, and the scan chains, their shift simulation and the
hold-buffer share pass the own scripts. DRC and LVS pass on its GDS, and
so do `ir` for both workloads, `routing`, `macros`, `sdc`, `constrained`
and `exceptions` ([runs/017](runs/017-decks-and-clocks.rst)).

Closed on the ECO variant ([runs/018](runs/018-eco-in-every-mode.rst)):
`antenna`, `gatesim` (20 of 20, with the bench fix of
[runs/016](runs/016-gatesim-shift-exit.rst)), and again `equiv`, `rtl`,
`bench`, `coverage`, `crossings`, `mutants`, `power`, `placement`, `grid`,
`parasitics` and `corners`; the scan chains, their shift simulation and
the hold share pass the own scripts. DRC and LVS pass on its GDS (the
kit's extra rules and density not run). `clocks`, `ir`, `routing` and
the SDC checks of its timing group had not finished when this was
written.

A third routed pass ([runs/019](runs/019-third-routed-pass.rst)) rebuilt
the layout from an empty build folder with the die sized for 52%
(utilisation 51.56%, inside the band) and the third clock-tree level
capped at 900 um. Its sign-off had not finished when this was written, so
the figures above are still those of runs/014 and runs/018, and the ECO
variant of runs/018 stays the layout of record.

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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | Flow stages under `build/flow` | see `runs/` |
| `make early`, `make check-floorplan` | Constraint and tap check, floorplan and scan check on the placed database | |
| `make signoff` | Rebuild to GDS, run every check of `signoff` and the shift-workload IR, then the four-state run, the chain description and shift simulation, and the clock, hold-share and utilisation scripts | about 5.5 hours of flow on 8 threads (runs/014; the flow now runs on 12), then over an hour of `signoff`; run nothing beside it (in one piece with two IR runs beside it, `signoff` ran out of the machine's 47 GB) |
| `make eco` | Repair the routed database in every mode with the parasitics of the last `signoff` run, reroute what changed and write the flow variant `eco` (read it with `signoff run signoff/freesia_tm.toml -D variant=eco --out build/signoff/eco`); runs/018 took 2 h 9 min on the full design. A second round on the variant's own parasitics: `make eco ECO_FROM=eco ECO_VARIANT=eco2 SIGNOFF_PARASITICS=build/signoff/eco/parasitics` (not run yet) | |
| `make handoff` | The hand-off views in `build/handoff`: GDS, LEF abstract, Liberty at the slow and fast corners (each written in a session of its own), netlist, SDC and the sign-off run's SPEF; not run yet | |
| `make scan-chains`, `scan-sim`, `clock-report`, `hold-share`, `utilisation`, `ir-shift`, `power-taps` | Each of those own checks alone on the final database (`clock-report` reads the parasitics of the last `signoff` run) | |
| `make pictures` | The two layout pictures of `runs/` from the final database and GDS | about 1 minute |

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
| `constraints/` | SDC for the `func`, `shift` and `capture` modes, and the flow's SDC |
| `flow/` | Flow settings and Tcl hooks |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `scripts/` | Floorplan and scan check, chain description, clock, hold-share and utilisation checks, clock skew on global-route parasitics (`clock_groute.tcl`), supply taps, placed timing summary, cell count, layout pictures |
| `doc/` | Specification, interface, design review, test plan, integration notes |
| `runs/` | Run table and records |
