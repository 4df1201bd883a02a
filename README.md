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
classifier light blue and the control and test logic gold.

## Targets and results

Figures come from the RTL of commit `8a6b12a` and the runs named in each
row. Placement figures are at the slow corner before the clock tree and
timing repair, with ideal clocks.

| Target (specification) | Measured | Run |
|---|---|---|
| Throughput 1000 words per 1000 cycles on every lane port (64-byte workload) | 1000 | `make bench`, run `test=workload` |
| Every bench run passes | 10 of 10 runs, 15 of 15 items | `make bench` |
| Mutants: 26 of 30 over all modules, 14 of 20 in control logic | 25 of 30, 19 of 20 | `make mutants`, [runs/003](runs/003-mutants.rst) |
| Coverage: 90% of lines and branches (required from RTL freeze) | 97.9% lines, 96.1% branches | `make coverage` |
| No control output unknown after reset | 0 of 1,489 cycles | `make fourstate` |
| About 32,000 instances (locked ceiling 64,000) | 133,380 logic cells at 4 classes | flow synthesis, [runs/001](runs/001-first-synthesis.rst) |
| Utilisation 52% | 46.6% at placement, before the tree and repair | [runs/004](runs/004-second-placement.rst) |
| Outline 3.5:1, long axis east-west | 6,461 x 1,846 um | [runs/004](runs/004-second-placement.rst) |
| Placed timing within 5% of each period (clk WNS >= -0.5 ns) | -2.149 ns, TNS -261.3 ns over 438 endpoints | [runs/004](runs/004-second-placement.rst) |
| Placed timing, hclk WNS >= -1.0 ns | +6.075 ns | [runs/004](runs/004-second-placement.rst) |
| Placed timing, test modes met | shift groups +8.675 ns and better, capture +10.925 ns; the direct scan_in to scan_out path -1.622 ns until chains exist | [runs/004](runs/004-second-placement.rst) |
| Setup and hold met in func, shift and capture at slow and fast corners, routed | not routed yet | |
| Skew 0.6 ns per domain and shift group, insertion 3.0 ns at most | no clock tree yet | |
| Hold buffers under 10% of cell area in every mode | no clock tree yet | |
| 16 scan chains within 10%, groups within 10%, lockup latches | chains not stitched yet | |
| Static IR drop 2% per rail at 1.25 times the worse workload | not run yet | |
| DRC and LVS clean | not run yet | |

## Status

Closed: the specification and interface (`doc/`), the two Murphi models of
the buffer protocol, the full RTL at full size, the self-checking testbench
and reference model, constraints for the three modes, the flow through
placement with its own floorplan, macro, pin and grid scripts, and the
sign-off configuration.

Open, each with its figure in `signoff/pending` or `runs/`:

- The design is 4.2 times the planned 32,000 instances. The lanes' beat
  buffers, the queue manager's per-queue state and the register map hold
  most of the 22,898 flip-flops. The sign-off's size check fails.
- Placed `clk` timing misses the bar by 1.65 ns. The worst path is the
  slot decision in each bank, which waits for the owning lane's request
  across the die; the schedulers and the queue manager are also placed far
  from their transmit lanes ([runs/004](runs/004-second-placement.rst)).
- Mutants: 25 of 30 over all modules against 26 after the last RTL change
  moved the draw ([runs/003](runs/003-mutants.rst)).
- The grid is not yet fed by the six TopMetal2 taps per rail that the IR
  target names.
- Scan chains, clock trees, routing, GDS and the full sign-off run are
  still to come.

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
| `make -j3 ci` | The test command of every landing (`.ci/run` calls it): lock, design and bench, mutants, the four-state check, the flow through placement, `signoff run --early` on the placed database and the floorplan check | see `runs/ci.rst` |
| `make bench` | Every bench run on the RTL through `signoff` | about 1.5 minutes |
| `make mutants` | 50 mutants drawn by `signoff`, each run against the bench | about 15 minutes on 6 cores |
| `make coverage` | Line and branch coverage of the bench | about 1 minute |
| `make fourstate` | Four-state reset check in Icarus | about 2 minutes |
| `make units` | The unit benches of the bank, queue manager, transmit lane and control | about 5 minutes |
| `make model` | Both Murphi models, outside CI | about 5 minutes |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | Flow stages under `build/flow` | see `runs/` |
| `make early`, `make check-floorplan` | Constraint and tap check, floorplan and scan check on the placed database | |
| `make signoff` | Rebuild to GDS and run every check | hours |

`build/` is scratch space: make it a link to a cache folder if you want
results kept outside the checkout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `freesia_tm` |
| `tb/`, `model/` | Top-level testbench, reference model, Murphi models in `model/murphi` |
| `tests/` | Four-state check, unit benches |
| `constraints/` | SDC for the `func`, `shift` and `capture` modes, and the flow's SDC |
| `flow/` | Flow settings and Tcl hooks |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `scripts/` | Floorplan check, cell count, layout picture |
| `doc/` | Specification, interface, design review, test plan, integration notes |
| `runs/` | Run table and records |
