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

![Placed design](runs/placement.png)

Banks are grey (SRAMs) with their slices in blue, receive lanes green,
transmit lanes orange, schedulers red, the queue manager purple, the
classifier light blue and the control and test logic gold; only flops keep
their unit's name after flat synthesis, so logic gates are light grey.

## Targets and results

Figures come from the RTL of commit `0af782e` (frozen, see below) and the
runs named in each row. Placement figures are at the slow corner with ideal
clocks; tree figures are on the database after the clock tree and its
repair, with placement parasitics.

| Target (specification) | Measured | Run |
|---|---|---|
| Throughput 1000 words per 1000 cycles on every lane port (64-byte workload) | 1000 | `make bench`, run `test=workload` |
| Every bench run passes | 10 of 10 runs, 15 of 15 items | `make bench` |
| Mutants: 26 of 30 over all modules, 14 of 20 in control logic | 27 of 30, 18 of 20 | `make mutants` |
| Coverage: 90% of lines and branches | 98.9% lines, 98.2% branches | `make coverage` |
| No control output unknown after reset | 0 of 1,489 cycles | `make fourstate` |
| About 32,000 instances (locked ceiling 64,000, sign-off bar 1.5 times that) | 95,302 logic cells at 4 classes, with 654 clock gates; the size check passes | flow synthesis, [runs/006](runs/006-fourth-placement.rst) |
| Outline 3.5:1, long axis east-west | 6,181 x 1,766 um | [runs/006](runs/006-fourth-placement.rst) |
| Utilisation 52% | 47.9% at placement, 51.1% after the tree and repair | [runs/006](runs/006-fourth-placement.rst), [runs/007](runs/007-first-full-pass.rst) |
| Placed timing within 5% of each period (`clk` WNS >= -0.5 ns) | -0.253 ns, TNS -0.8 ns over 6 endpoints | [runs/006](runs/006-fourth-placement.rst) |
| Placed timing, `hclk` WNS >= -1.0 ns | +8.020 ns | [runs/006](runs/006-fourth-placement.rst) |
| Placed timing, test modes met | shift groups +5.909 ns and better, capture +7.962 ns | [runs/006](runs/006-fourth-placement.rst) |
| 16 scan chains within 10%, groups within 10%, lockup latches | 1,353 to 1,375 flops, groups 5,415 to 5,497, 6 lockup latches | [runs/006](runs/006-fourth-placement.rst), `doc/scan_chains.rst` |
| Clock insertion at most 3.0 ns | `clk` 3.04 to 3.94 ns at the slow corner (missed), 1.35 to 1.91 ns fast; `hclk` 1.86 to 2.01 ns; shift groups 4.18 to 5.07 ns slow (missed) | [runs/007](runs/007-first-full-pass.rst) |
| Skew 0.6 ns per domain and shift group | `clk` 0.90 ns slow (missed), 0.56 ns fast; `hclk` 0.15 ns; shift groups 0.49 to 0.90 ns slow | [runs/007](runs/007-first-full-pass.rst) |
| Hold buffers under 10% of cell area in every mode | 1,385 hold buffers from the tree's repair, +0.4% of cell area; the script's figure is in runs/007 | [runs/007](runs/007-first-full-pass.rst) |
| Setup and hold met in func, shift and capture at slow and fast corners, routed | not routed yet; -0.073 ns setup after the tree's repair, hold met there with 1,385 buffers | [runs/007](runs/007-first-full-pass.rst) |
| Static IR drop 2% per rail at 1.25 times the worse workload | not run yet (needs the routed database) | |
| DRC and LVS clean | not run yet | |

## Status

The RTL is frozen at commit `0af782e`. From here an RTL change needs a
reason from a report, a review or a failing test, and the runs/ record that
follows names it.

Closed: the specification and interface (`doc/`), the two Murphi models of
the buffer protocol, the full RTL at full size, the self-checking testbench
and reference model, constraints for the three modes, the flow through
placement with its own synthesis, floorplan, macro, pin, grid and scan
scripts, and placed timing in every mode within 5% of each period.

Open, each with its figure in `runs/`:

- Clock trees: insertion is 0.9 ns over the 3.0 ns limit at the slow
  corner in the functional mode and about 2 ns over in shift, where
  `test_clk` enters at the west edge and crosses to the core clock's root
  multiplexer at the north centre. Skew in the functional mode is 0.9 ns
  against 0.6 ns, most of it behind the synthesis clock gates.
- Routing, GDS and the full sign-off run (routed timing in every mode and
  corner, power, IR for both workloads, DRC, LVS) have not been reached.
  Global routing on the first tree stopped with an overflow of 29 after its
  30 extra iterations; with the routing resources applied again at global
  routing and the clock nets' spacing rule taken off, the fourth attempt
  reached zero overflow after 19 iterations
  ([runs/007](runs/007-first-full-pass.rst)). signoff/pending has no rows
  for the routed checks yet, since they have never run.
- The SRAMs' inputs get no antenna diodes yet, which the kit's deck would
  miss.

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
| `make mutants` | 50 mutants drawn by `signoff`, each run against the bench | about 20 minutes on 3 cores |
| `make coverage` | Line and branch coverage of the bench | about 2 minutes |
| `make fourstate` | Four-state reset check in Icarus | about 2 minutes |
| `make units` | The unit benches of the bank, queue manager, transmit lane, control and receive lane | about 25 minutes |
| `make model` | Both Murphi models, outside CI | about 5 minutes |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | Flow stages under `build/flow` | see `runs/` |
| `make early`, `make check-floorplan` | Constraint and tap check, floorplan and scan check on the placed database | |
| `make signoff` | Rebuild to GDS, run every check of `signoff` and the shift-workload IR, then the four-state run, the chain description and shift simulation, and the clock, hold-share and utilisation scripts | hours |
| `make handoff` | The hand-off views in `build/handoff`: GDS, LEF abstract, Liberty at the slow and fast corners (each written in a session of its own), netlist, SDC and the sign-off run's SPEF; not run yet, since no routed database exists | |
| `make scan-chains`, `scan-sim`, `clock-report`, `hold-share`, `utilisation`, `ir-shift`, `power-taps` | Each of those own checks alone on the final database | |

`build/` is scratch space: make it a link to a cache folder if you want
results kept outside the checkout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `freesia_tm` |
| `tb/`, `model/` | Top-level testbench, reference model, Murphi models in `model/murphi` |
| `tests/` | Four-state check, unit benches, scan shift simulation, bad inputs for the own checks in `tests/cases` |
| `constraints/` | SDC for the `func`, `shift` and `capture` modes, and the flow's SDC |
| `flow/` | Flow settings and Tcl hooks |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `scripts/` | Floorplan and scan check, chain description, clock, hold-share and utilisation checks, supply taps, placed timing summary, cell count, layout picture |
| `doc/` | Specification, interface, design review, test plan, integration notes |
| `runs/` | Run table and records |
