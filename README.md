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
[runs/029](runs/029-slew-margin.rst), the first layout of that RTL through
both ECO rounds: `make final` in clean clones (flow of `2610f2c`, first
round of `75754a7`, second round of `41f2af3`), judged by one
`signoff run signoff/freesia_tm.toml -j 8 --record` on commit `896cad8`,
which holds its views and pending rows. The bench, mutant and coverage
rows come from that run's checks on the same commit. Rows that name an
older run were not measured again.

| Target (specification) | Layout of record, runs/029 (RTL `e4eead4`), or the bench | Run |
|---|---|---|
| Throughput 1000 words per 1000 cycles on every lane port (64-byte workload) | 1000 | `make bench`, run `test=workload` |
| Every bench run passes, on RTL and netlists | 12 of 12 runs and 17 of 17 items on `e4eead4`'s RTL; `gatesim` 24 of 24, every run on the synthesised and the final netlist; every run also at eight classes (`make classes`) | [runs/029](runs/029-slew-margin.rst), `make bench` |
| Mutants: 26 of 30 over all modules, 14 of 20 in control logic | 28 of 30 (3 others proved equivalent), 18 of 20 in control logic | [runs/029](runs/029-slew-margin.rst) |
| Coverage: 90% of lines and branches | 98.9% lines, 98.2% branches | [runs/029](runs/029-slew-margin.rst) |
| No control output unknown after reset | 0 of 1,489 cycles | `make fourstate`, [runs/029](runs/029-slew-margin.rst) |
| Size: the specification's ceiling of 192,000 cells, twice the corrected estimate of 96,000 logic cells | 95,796 logic cells; the size check passes | [runs/029](runs/029-slew-margin.rst) |
| Outline 3.5:1, long axis east-west, die area at most 11,000,000 um2 | 6,125 x 1,750 um (10,718,750 um2) | [runs/029](runs/029-slew-margin.rst) |
| Utilisation 52% | 52.12% routed, against 52% +- 1 | [runs/029](runs/029-slew-margin.rst) |
| Setup and hold met in func, shift and capture at the slow and fast corners, routed | missed: func setup -0.491 ns at the slow corner (13 endpoints, TNS -1.6 ns); func hold -0.084 ns at the fast corner and -0.050 ns typical (up to 13 SRAM data inputs of bank 4); shift hold -0.141 ns at the fast corner (7 endpoints, from inputs timed against the fabric's reset register); every capture scene met | [runs/029](runs/029-slew-margin.rst) |
| `scan_en` 12.5 ns in on `test_clk`, minimum 0, in capture at the slow and fast corners | met: setup 5.128 ns slow and 8.770 ns fast (worst at a group gate's enable), hold 1.278 ns slow and 0.406 ns fast (worst at an `SCE` pin), 28,456 endpoints, sign-off's timing of capture | [runs/029](runs/029-slew-margin.rst) |
| 16 scan chains within 10%, groups within 10%, lockup latches | 16 chains of 1,370 to 1,372 flops, groups 5,483 to 5,485, 6 lockup latches; shift simulation of every chain passes on the final netlist | [runs/029](runs/029-slew-margin.rst), `doc/scan_chains.rst` |
| Clock insertion at most 3.0 ns | missed: `clk` 2.871 to 3.592 ns at the slow corner, 1.265 to 1.691 ns fast; `hclk` 1.262 to 1.407 ns; shift groups 4.327 to 5.047 ns slow | `make clock-report`, [runs/029](runs/029-slew-margin.rst) |
| Skew 0.6 ns per domain and shift group | missed at the slow corner: `clk` group 1 0.620 ns and the `clk` domain 0.720 ns (groups 0, 2 and 3 0.389 to 0.457 ns; 0.426 ns for the domain fast); `hclk` 0.145 ns; shift group 1 0.620 ns, the others 0.389 to 0.457 ns; the test clock's domain figures in shift and capture count the phase counter and the group gates | `make clock-report`, [runs/029](runs/029-slew-margin.rst) |
| Hold buffers under 10% of cell area in every mode | 0.75% in every mode (1,240 cells, 18 of them `hold_mend`) | `make hold-share`, [runs/029](runs/029-slew-margin.rst) |
| Static IR drop 2% per rail at 1.25 times the worse workload (limit 1.6% at the workload's power) | traffic 0.955% on VDD and 0.938% on VSS at the worst cell (160.1 mW, sign-off's `ir` check); shift 0.232% and 0.230% at 39.4 mW (`make ir-shift`, passes); the IR tool's log gives 19.1 mV (1.59%) as VDD's worst grid drop for traffic | [runs/029](runs/029-slew-margin.rst) |
| DRC and LVS clean | `drc` 3 of 3 items, 0 violations of 590 KLayout rules (the kit's extra rules and density not run), `lvs` 11 of 11 items, `antenna` passes | [runs/029](runs/029-slew-margin.rst) |

## Status

The RTL was frozen at commit `0af782e` and changed at `e4eead4` for the
three scheduler faults that [runs/028](runs/028-scheduler-repair.rst)
describes, each with a bench run that fails on the RTL before it (`strict`
and `shapers`). The same work times `scan_en` in capture, makes the
hold-share script count the ECO's `hold_mend` cells, and keeps input nets
out of the ECO's hold repair by default.

Closed: the specification and interface (`doc/`), the two Murphi models of
the buffer protocol, the full RTL at full size, the self-checking testbench
and reference model, constraints for the three modes, the flow from
synthesis to GDS with its own synthesis, floorplan, macro, pin, grid, scan
and clock scripts, placed timing in every mode within 5% of each period,
the scan chains, the hold-buffer share, power and IR drop for both
workloads (runs/008).

The layout of record is [runs/029](runs/029-slew-margin.rst). `make final`
builds it from a clean checkout: the flow routes the variant `base` with
the clock structure of [runs/023](runs/023-clock-structure.rst), the
scan-enable tree, the 4 um TopMetal2 straps and a slew margin of 50% in
its electrical repair; `signoff` extracts it, and the ECO stage repairs it
in two rounds, each on the extraction of the layout before it (`eco1`,
then `eco`). Each round drives the slowest gate copies through a buffer,
balances the trees and the fabric's test-clock delay on the extraction,
estimates the nets that its repair adds at the wire capacitance fitted to
sign-off's extraction, and repairs every mode; the second round repairs
setup at every failing endpoint. `views/`, `doc/scan_chains.rst`, the
pictures of `runs/` and `runs/signoff.csv` are runs/029's.

One `signoff run signoff/freesia_tm.toml -j 8 --record` on `896cad8` (99
minutes) gave SIGNOFF OPEN: 29 checks pass, among them `rebuilt`,
`crossings`, `clocks`, `electrical`, `antenna`, `gatesim`, `lvs`, `drc`,
`ir`, `routing` and `goals`, and `slack` is open with its row in
`signoff/pending`. `runs/signoff.csv` is that run's record. The project's
own scripts ran on the same database beside and after it, not in one
`make signoff`: the four-state run, the chain description and shift
simulation of all 16 chains, the hold-buffer share and the utilisation
pass, and the clock report fails on insertion and on `clk` group 1's
skew.

Open, each with a row in `signoff/pending` or the own script's miss:

- `slack`: functional setup misses by 0.491 ns at the slow corner (13
  endpoints, TNS -1.6 ns), worst from the initialiser's `init_req` to a
  bank's `side_wdata`, where an `sg13g2_xnor2_1` of the check-bit tree
  drives 135 fF at 1.7 ns of slew; the others start at the receive lanes'
  `bank_req`, the queue manager, the register block and the transmit
  lanes. Functional hold misses by 0.084 ns at the fast corner (0.050 ns
  typical) at the data inputs of bank 4's data SRAM, and shift hold by
  0.141 ns at the fast corner on seven inputs; the ECO session read both
  hold misses as met after its repair, and why was not traced.
- Clock report: `clk` insertion up to 3.592 ns and the shift groups' up to
  5.047 ns at the slow corner, against 3.0 ns, and `clk` group 1's skew
  (0.620 ns) and the domain's (0.720 ns) against 0.6 ns. Five tree designs
  (runs/020, runs/023, runs/024, runs/026, runs/029) missed insertion.
- The flow's own stages estimate wires at the platform's values, 27% below
  the extraction in sum (`scripts/wire_rc_fit.tcl`, runs/029); the global
  route estimate is high on small nets and low on large, so no single
  factor corrects it. The ECO rounds estimate new nets at the fitted
  capacitance (`ECO_WIRE_RC=1`).
- Mutant survivors change no port and no SRAM pin; runs/013 and runs/028
  give each reason, and whether the link table's entry 7 can be reached is
  not proved.

Earlier layouts of record: [runs/027](runs/027-every-endpoint.rst), of the
RTL before the repair (`0af782e`; func setup -0.350 ns on 39 endpoints,
shift hold -0.143 ns from `rx3_error`, one capacitance miss; SIGNOFF OPEN
with 28 checks passing), [runs/026](runs/026-two-rounds.rst) (second ECO
round on the worst tenth of the failing endpoints: func setup -0.645 ns on
175 endpoints) and the release build of
[runs/024](runs/024-release-build.rst) (one ECO round: func setup -1.317
ns on 581 endpoints, 52 slew and 73 capacitance misses, clock-pin slew and
capture port skew missed). [runs/028](runs/028-scheduler-repair.rst) laid
the repaired RTL out through the first ECO round only (func setup -1.247
ns on sign-off's extraction) and found the scan chain that `crossings`
failed, which `flow/scan.tcl` now avoids. A trial of the ECO stage with
estimated parasitics on the nets that the repair adds,
[runs/025](runs/025-eco-estimates.rst), led to the two rounds. Earlier
routed passes: runs/014 and its ECO, runs/018, runs/019 and its sign-off in
[runs/020](runs/020-signoff-third-pass.rst), and runs/023, whose ECO left
16 opens on double-width clock nets. Their databases are not kept.

The design is not signed off. Release 1.0 (tag `1.0`) is runs/024's
layout with its views and figures; `signoff run --release` on it gave
SIGNOFF FAIL on `slack`, `clocks` and `electrical`. No later release has
been tagged.

No ECO script or metal patch of the tree is tied to one layout: the ECO
stage's scripts in `flow/` run on whatever database `make final` builds.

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
| `make final` (or `make eco`) | The layout of record: the flow routes the variant `base` to GDS, `signoff` extracts its parasitics with the kit's rules (`build/signoff/extract`), and `flow/eco.tcl` balances the clock trees and repairs every mode on them, rerouting what changed, as the variant `eco1`; `signoff` extracts `eco1` (`build/signoff/extract-eco1`) and a second round repairs it on its own parasitics as the variant `eco`, which `signoff` judges by default. Each round estimates the nets that it adds and buffers what `repair_design` leaves over a limit (`ECO_ESTIMATE=1`, the default; runs/025), at the wire capacitance fitted to sign-off's extraction (`ECO_WIRE_RC=1`, `flow/eco_wire_rc.tcl`), and its setup repair removes no buffer (`SETUP_SKIP_BUFFER_REMOVAL=1`; runs/029) | about 95 to 117 minutes of flow, 25 minutes of extraction after the flow and after the first round, about 60 minutes for the first round and 98 to 143 for the second (most of it setup repair), on 12 threads (runs/024, runs/026, runs/027, runs/029) |
| `make early`, `make check-floorplan` | Constraint and tap check, floorplan and scan check on the placed database | |
| `make signoff` | `make final` and `make handoff`, then every check of `signoff` and the shift-workload IR, then the four-state run, the chain description and shift simulation, and the clock, hold-share and utilisation scripts | about five hours of flow and two ECO rounds, then 43 minutes of hand-off views, 90 minutes of `signoff` on 8 jobs (35 GB at its peak) and about 37 minutes of own scripts (runs/027); run nothing large beside it (in one piece with two IR runs beside it, `signoff` ran out of the machine's 47 GB, and its decks were stopped for memory beside an ECO session in runs/020) |
| `make eco-view` | Load the final database of `ECO_FROM` as `make eco` does, stop before the repair, and compare each scene's worst 100 setup and hold endpoints with sign-off's timing of the same database (`SIGNOFF_PARASITICS` and the `timing` folder beside it, by default the extraction of `make final`); it fails on a difference over 20 ps ([runs/022](runs/022-eco-timing-view.rst)) | about 15 minutes on 4 threads |
| `make eco-timing` | The repair of `make eco` alone, without legalisation or routing, with its report of what the hold repair cost in setup | about 16 minutes on 4 threads |
| `make handoff` | Build the hand-off views of the layout of record in `build/handoff` and read each back (below) | 31 minutes with its own extraction on 8 jobs (runs/029); the views alone about 10 minutes on 4 threads |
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
