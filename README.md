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

The picture colours the routed design's cells by unit: banks grey (SRAMs)
with their slices in blue, receive lanes green, transmit lanes orange,
schedulers red, the queue manager purple, the classifier light blue and the
control and test logic gold; only flops keep their unit's name after flat
synthesis, so logic gates are light grey. `runs/routed.png` shows the
routing layers of the GDS in the kit's colours, `runs/clock_tree.png` the
clock trees and `runs/ir.png` the IR drop map.

## Targets and results

The RTL is that of commit `e4eead4`, which repaired three faults of the
scheduler (strict priority while a higher class waits on its head, credits
during the initialisation pass, strobe trains). The layout of record is
[runs/031](runs/031-fourth-and-fifth-rounds.rst): `make final` routes that
RTL and repairs it in five ECO rounds. It was judged by one `make signoff
SIGNOFF_FLAGS=--record` in a clean clone of commit `45d4725`, which holds
its views and pending rows; that clone's build folder held `base` and the
first two rounds from run 029 (flow of `2610f2c`, rounds of `75754a7` and
`41f2af3`), the third round from `make final` at `8619629` (run 030), the
fourth from `make final` at `750a2c9` and the fifth from `make final` at
`edc989f`, whose inputs `45d4725` leaves as they were. The bench, mutant
and coverage rows come from that run's checks.

| Target (specification) | Layout of record, runs/031 (RTL `e4eead4`), or the bench | Run |
|---|---|---|
| Throughput 1000 words per 1000 cycles on every lane port (64-byte workload) | 1000 | `make bench`, run `test=workload` |
| Every bench run passes, on RTL and netlists | 12 of 12 runs and 17 of 17 items on `e4eead4`'s RTL; `gatesim` 24 of 24, every run on the synthesised and the final netlist; every run also at eight classes (`make classes`) | [runs/031](runs/031-fourth-and-fifth-rounds.rst), `make bench` |
| Mutants: 26 of 30 over all modules, 14 of 20 in control logic | 28 of 30 (3 others proved equivalent), 18 of 20 in control logic | [runs/031](runs/031-fourth-and-fifth-rounds.rst) |
| Coverage: 90% of lines and branches | 98.9% lines, 98.2% branches | [runs/031](runs/031-fourth-and-fifth-rounds.rst) |
| No control output unknown after reset | 0 of 1,489 cycles | `make fourstate`, [runs/031](runs/031-fourth-and-fifth-rounds.rst) |
| Size: the specification's ceiling of 192,000 cells, twice the corrected estimate of 96,000 logic cells | 95,796 logic cells; the size check passes | [runs/031](runs/031-fourth-and-fifth-rounds.rst) |
| Outline 3.5:1, long axis east-west, die area at most 11,000,000 um2 | 6,125 x 1,750 um (10,718,750 um2) | [runs/031](runs/031-fourth-and-fifth-rounds.rst) |
| Utilisation 52% | 52.13% routed, against 52% +- 1 | [runs/031](runs/031-fourth-and-fifth-rounds.rst) |
| Setup and hold met in func, shift and capture at the slow and fast corners, routed | met in every mode at the slow, typical and fast corners: func setup 0.058 ns at the slow corner, worst hold 0.050 ns fast in each mode | [runs/031](runs/031-fourth-and-fifth-rounds.rst) |
| Input and output budgets of the interface, kept by the block | kept: no failing path starts at an input or ends at an output; the scan ports' 0 ns minimum is met in shift | [runs/031](runs/031-fourth-and-fifth-rounds.rst) |
| `scan_en` 12.5 ns in on `test_clk`, minimum 0, in capture at the slow and fast corners | met: setup 5.265 ns slow and 8.844 ns fast (worst at a group gate's enable), hold 1.442 ns slow and 0.484 ns fast (worst at an `SCE` pin), 28,456 endpoints, sign-off's timing of capture | [runs/031](runs/031-fourth-and-fifth-rounds.rst) |
| 16 scan chains within 10%, groups within 10%, lockup latches | 16 chains of 1,370 to 1,372 flops, groups 5,483 to 5,485, 6 lockup latches; shift simulation of every chain passes on the final netlist | [runs/031](runs/031-fourth-and-fifth-rounds.rst), `doc/scan_chains.rst` |
| Clock insertion at most 3.0 ns | missed at the slow corner: `clk` 2.866 to 3.438 ns (1.262 to 1.635 ns fast); shift groups 3.581 to 4.153 ns; the phase counter, which the test clock clocks alone in `func`, 3.876 ns; met by `hclk` (1.262 to 1.407 ns) | `make clock-report`, [runs/031](runs/031-fourth-and-fifth-rounds.rst) |
| Skew 0.6 ns per domain and shift group | met at both corners in every mode: every `clk` group (0.390 to 0.491 ns slow), the `clk` domain (0.572 ns slow, 0.373 ns fast), `hclk` (0.145 ns), every shift group (0.390 to 0.491 ns slow) and the test clock's own domain (0.106 ns in shift and 0.572 ns in capture slow, 0.169 and 0.445 ns fast) | `make clock-report`, [runs/031](runs/031-fourth-and-fifth-rounds.rst) |
| Hold buffers under 10% of cell area in every mode | 0.77% in every mode (1,266 cells, 41 of them `hold_mend`) | `make hold-share`, [runs/031](runs/031-fourth-and-fifth-rounds.rst) |
| Static IR drop 2% per rail at 1.25 times the worse workload (limit 1.6% at the workload's power) | traffic 0.955% on VDD and 0.938% on VSS at the worst cell (160.1 mW, sign-off's `ir` check, whose IR tool log gives the same worst drops); shift 0.232% and 0.230% at 39.4 mW (`make ir-shift`, passes) | [runs/031](runs/031-fourth-and-fifth-rounds.rst) |
| DRC and LVS clean | `drc` 3 of 3 items, 0 violations of 590 KLayout rules (the kit's extra rules and density not run), `lvs` 11 of 11 items, `antenna` passes | [runs/031](runs/031-fourth-and-fifth-rounds.rst) |

## Status

The RTL was frozen at commit `0af782e` and changed at `e4eead4` for the
three scheduler faults that [runs/028](runs/028-scheduler-repair.rst)
describes, each with a bench run that fails on the RTL before it (`strict`
and `shapers`).

Closed: the specification and interface (`doc/`), the two Murphi models of
the buffer protocol, the full RTL at full size, the self-checking testbench
and reference model, constraints for the three modes, the flow from
synthesis to GDS with its own synthesis, floorplan, macro, pin, grid, scan
and clock scripts, placed timing in every mode within 5% of each period,
the scan chains, the hold-buffer share, power and IR drop for both
workloads, every setup, hold and port-budget target on the routed layout,
and 0.6 ns of skew in every clock domain and shift group.

`make final` builds the layout of record from a clean checkout: the flow
routes the variant `base` with the clock structure of
[runs/023](runs/023-clock-structure.rst), the scan-enable tree, the 4 um
TopMetal2 straps and a slew margin of 50% in its electrical repair;
`signoff` extracts it, and the ECO stage repairs it in five rounds, each
on the extraction of the layout before it (`eco1` to `eco4`, then `eco`).
Each round drives the slowest gate copies through a buffer, balances the
trees and the fabric's test-clock delay on the extraction, estimates the
nets that its repair adds at the wire capacitance fitted to sign-off's
extraction, and repairs every mode. The third round undoes the second
round's tap balance, repeats the test clock's trunk, reads the
extraction again after each repair command so that nets that a repair
restores are timed on their wires, and buffers slow drivers on failing
setup paths ([runs/030](runs/030-third-round.rst)). The fourth takes the
third round's two repeaters off the test clock's last trunk wire, pads
the phase counter to the core's mean under the test clock and runs the
setup repair again while the extraction read again shows a miss; the
fifth pads the fabric and the phase counter again on the routed trunk
([runs/031](runs/031-fourth-and-fifth-rounds.rst)). `views/`,
`doc/scan_chains.rst`, the pictures of `runs/` and `runs/signoff.csv`
are runs/031's.

One `make signoff SIGNOFF_FLAGS=--record` in a clean clone of `45d4725`
(128 minutes; the layout and its views were already built) ran every
check of `signoff` and the project's own scripts on the same database.
`signoff` gave SIGNOFF PASS: 30 checks pass, among them `rebuilt`,
`slack`, `crossings`, `clocks`, `electrical`, `antenna`, `gatesim`, `lvs`,
`drc`, `ir`, `routing` and `goals`, and none is open; `runs/signoff.csv`
is its record. The shift-workload IR, the four-state run, the chain
description and shift simulation of all 16 chains, the hold-buffer share
and the utilisation pass; the clock report fails on insertion alone, so
the command exits with an error.

Open, each with a row in `signoff/pending` or the own script's miss (no
check of `signoff` is open):

- Clock report: insertion at the slow corner, against 3.0 ns: `clk` up to
  3.438 ns, the shift groups up to 4.153 ns, and the phase counter, which
  the test clock clocks alone in `func`, 3.876 ns. The shift groups stay
  0.037 ns over run 027's 4.116 ns: the test clock's port lies on the
  western edge, 3.4 mm from the core mux, and its last trunk wire, which
  the ECO router took over 1,178 um mostly on Metal3 (258 fF), reaches the
  mux with 0.347 ns of slew, so that the groups' latest registers come
  0.715 ns after `clk`'s. A second driver on the core trunk cost more at
  the mux than it gained (runs/031). Seven tree designs (runs/020,
  runs/023, runs/024, runs/026, runs/029, runs/030, runs/031) missed
  insertion.
- The flow's own stages estimate wires at the platform's values, 27% below
  the extraction in sum (`scripts/wire_rc_fit.tcl`, runs/029); the global
  route estimate is high on small nets and low on large, so no single
  factor corrects it. The ECO rounds estimate new nets at the fitted
  capacitance (`ECO_WIRE_RC=1`); nets that a round edits read two to
  three times their extraction on that estimate (runs/030). A net that a
  round joins by taking a clock cell out is not estimated again before
  the first repair command reads the extraction, as read from
  `flow/eco.tcl`; the fourth round's session read the core 0.344 ns early
  under the test clock when it padded the fabric, which fits a joined
  trunk wire timed on the parasitics of the short piece whose name it took
  (runs/031). The clock steps do not yet estimate such nets at once.
- Mutant survivors change no port and no SRAM pin; runs/013 and runs/028
  give each reason, and whether the link table's entry 7 can be reached is
  not proved.

Earlier layouts of record: [runs/030](runs/030-third-round.rst), the same
RTL through three ECO rounds (func setup -0.004 ns on one endpoint; every
hold scene met; shift groups' insertion 4.225 ns; the test clock's own
domain 1.597 ns of skew in capture; SIGNOFF OPEN with 29 checks passing),
now the variant `eco3` of `make final`; [runs/029](runs/029-slew-margin.rst), the same
RTL through two ECO rounds (func setup -0.491 ns; func hold -0.084 ns and
shift hold -0.141 ns fast, which its rounds read as met; `clk` skew 0.720
ns; SIGNOFF OPEN with 29 checks passing), now the variant `eco2` of
`make final`; [runs/027](runs/027-every-endpoint.rst), of the RTL before
the repair (`0af782e`; func setup -0.350 ns on 39 endpoints, shift hold
-0.143 ns from `rx3_error`, one capacitance miss; SIGNOFF OPEN with 28
checks passing), [runs/026](runs/026-two-rounds.rst) (func setup -0.645
ns on 175 endpoints) and the release build of
[runs/024](runs/024-release-build.rst) (one ECO round: func setup -1.317
ns on 581 endpoints, 52 slew and 73 capacitance misses, clock-pin slew and
capture port skew missed). [runs/028](runs/028-scheduler-repair.rst) laid
the repaired RTL out through the first ECO round only and found the scan
chain that `crossings` failed, which `flow/scan.tcl` now avoids. A trial
of the ECO stage with estimated parasitics on the nets that the repair
adds, [runs/025](runs/025-eco-estimates.rst), led to the rounds. Earlier
routed passes: runs/014 and its ECO, runs/018, runs/019 and its sign-off in
[runs/020](runs/020-signoff-third-pass.rst), and runs/023, whose ECO left
16 opens on double-width clock nets. Their databases are not kept.

The layout of record is signed off: `signoff` gives it SIGNOFF PASS
(runs/031). The specification's clock insertion limit, which `signoff`
does not judge, is missed, as the clock report above shows. Release 1.0
(tag `1.0`) is runs/024's layout with its views and figures; `signoff run
--release` on it gave SIGNOFF FAIL on `slack`, `clocks` and `electrical`.
No later release has been tagged, and no `--release` run has been made on
the layout of record.

The third and fourth ECO rounds are tied to the layouts that the rounds
before them build: their `CLOCK_ECO_REMOVE` patterns in the `Makefile`
name the second round's 15 tap delay cells (`clock_eco_tap*_delay64*`) and
the third round's two repeaters on the test clock's trunk
(`clock_eco_repeat0_*`). `make final` runs the third round at `8619629`
and later, and the fourth and fifth at `750a2c9` and `edc989f` and later.
The other ECO scripts in `flow/` run on whatever database `make final`
builds.

## Using the repository

The project needs these tools, all on the build machine's path: `signoff`
(the sign-off command, which judges every check), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ihp-sg13g2 platform, the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`, Yosys with its slang front end, Verilator, Icarus
Verilog, OpenROAD, KLayout, and Rumur (Debian package `rumur`) for the
protocol models.

| Command | What it does | Time |
|---|---|---|
| `make -j3 ci` | The test command of every landing (`.ci/run` calls it): lock, design and bench, every bench run at eight classes, mutants, coverage, the four-state check, the flow through placement with the scan chains, `signoff run --early` on the placed database and the floorplan and scan check, and the hold-share script on its small cases | see `runs/ci.rst` |
| `make bench` | Every bench run on the RTL through `signoff` | about 1.5 minutes |
| `make mutants` | 50 mutants drawn by `signoff`, each run against the top-level bench and the SRAM-check bench | about 20 minutes on 3 cores |
| `make coverage` | Line and branch coverage of the bench | about 2 minutes |
| `make fourstate` | Four-state reset check in Icarus | about 2 minutes |
| `make classes` | Every bench run with eight classes per direction (`tests/classes/run.sh`) | about 2 minutes |
| `make units` | The unit benches of the bank, queue manager, transmit lane, control and receive lane | about 25 minutes |
| `make model` | Both Murphi models, outside CI | about 5 minutes |
| `make rates` | The receive input rate by packet length and the enqueue delays of the whole design (`tests/rates`), outside CI | about 1 minute |
| `make hold-share-cases` | The hold-share script on three small databases, two of them over the 10% bar (`tests/cases/hold`) | seconds |
| `make synth`, `floorplan`, `place`, `cts`, `route` | Flow stages of the variant `base` under `build/flow` | see `runs/` |
| `make final` (or `make eco`) | The layout of record: the flow routes the variant `base` to GDS, `signoff` extracts its parasitics with the kit's rules (`build/signoff/extract`), and `flow/eco.tcl` balances the clock trees and repairs every mode on them, rerouting what changed, as the variant `eco1`; `signoff` extracts `eco1` (`build/signoff/extract-eco1`), a second round repairs it on its own parasitics as `eco2`, `signoff` extracts `eco2` (`build/signoff/extract-eco2`), a third round repairs that as `eco3`, `signoff` extracts it (`build/signoff/extract-eco3`), a fourth round repairs it as `eco4`, `signoff` extracts that (`build/signoff/extract-eco4`), and a fifth round repairs it as the variant `eco`, which `signoff` judges by default. Each round estimates the nets that it adds and buffers what `repair_design` leaves over a limit (`ECO_ESTIMATE=1`, the default; runs/025), at the wire capacitance fitted to sign-off's extraction (`ECO_WIRE_RC=1`, `flow/eco_wire_rc.tcl`), and its setup repair removes no buffer (`SETUP_SKIP_BUFFER_REMOVAL=1`; runs/029). The later rounds' settings are in the `Makefile` and `flow/Makefile` (`CLOCK_ECO_*`, `ECO_REFRESH`, `ECO_SETUP_PASSES`, `ECO_SETUP_SLEW`, `ECO_HOLD_TRIM`; runs/030, runs/031) | about 95 to 117 minutes of flow, 25 minutes of extraction after the flow and after each of the first two rounds, about 60 minutes for the first round, 98 to 143 for the second (most of it setup repair), 68 for the third, 50 for the fourth and 45 for the fifth, on 12 threads (runs/024, runs/026, runs/027, runs/029, runs/030, runs/031); the extractions of the third and fourth rounds were those of `make handoff` on them (runs/030, runs/031) |
| `make early`, `make check-floorplan` | Constraint and tap check, floorplan and scan check on the placed database | |
| `make signoff` | `make final` and `make handoff`, then every check of `signoff` and the shift-workload IR, then the four-state run, the chain description and shift simulation, and the clock, hold-share and utilisation scripts | about seven hours of flow and five ECO rounds with their extractions, then 35 minutes of hand-off views with their extraction; 128 minutes for the rest, 84 of them `signoff` on 8 jobs and 26 the shift-workload IR (runs/031); run nothing large beside it (in one piece with two IR runs beside it, `signoff` ran out of the machine's 47 GB, and its decks were stopped for memory beside an ECO session in runs/020) |
| `make eco-view` | Load the final database of `ECO_FROM` as `make eco` does, stop before the repair, and compare each scene's worst 100 setup and hold endpoints with sign-off's timing of the same database (`SIGNOFF_PARASITICS` and the `timing` folder beside it, by default the extraction of `make final`); it fails on a difference over 20 ps ([runs/022](runs/022-eco-timing-view.rst)) | about 15 minutes on 4 threads |
| `make eco-timing` | The repair of `make eco` alone, without legalisation or routing, with its report of what the hold repair cost in setup | about 16 minutes on 4 threads |
| `make handoff` | Build the hand-off views of the layout of record in `build/handoff` and read each back (below) | 31 to 35 minutes with its own extraction on 8 jobs (runs/029, runs/030, runs/031); the views alone about 10 minutes on 4 threads |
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
