# Freesia-TM sign-off settings shared by both power workloads
include = "signoff/freesia_tm.limits.toml"
# Give each tool four times its time-out: the design is flat, with 130,000 cells
patience = 4
design = "design.json"

# Layout of the flow variant
# eco is the layout of record: make final routes the variant base, extracts it and repairs it in
# every mode as eco. base can be judged with -D variant=base and an --out folder of its own.
[vars]
variant = "eco"

[files]
synth = "build/flow/results/ihp-sg13g2/freesia_tm/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/freesia_tm/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/freesia_tm/$variant/6_final.gds"

# Bench with SRAM access checks
# It runs the top-level bench with checks bound to the pins of every bank
# macro, which see how the banks use their SRAMs where no port shows it.
# Binding reaches inside the design, so this bench stays apart from the
# design's own, which alone is judged at a release and on netlists.
[[extra_bench]]
top = "freesia_tm_protocol_tb"
files = ["model/ftm_model_pkg.sv", "tb/freesia_tm_tb.sv", "tests/protocol/ftm_sram_protocol.sv", "tests/protocol/freesia_tm_protocol_tb.sv"]
inc = ["tb", "model"]
plusargs = ["+test=workload", "+test=mixed", "+test=classify", "+test=priority", "+test=ecc", "+test=drops", "+test=races", "+test=resets", "+test=shift_power", "+test=registers"]

# Test clock in the functional mode
# It reaches only the shift phase counter there, which scan_mode holds clear,
# and keeps the specification's figures for the test clock.
[[timing.clock]]
name = "test_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

# Kit SRAMs
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

# Supply taps
# The six TopMetal2 taps per rail are printed by scripts/power_taps.tcl
# (make power-taps) from the floorplan database; these lines are its output
# for the floorplan of commit 55711b8 (die 6,125 x 1,750 um).
[power]
sources.VDD = [["TopMetal2", 525.20, 901.90], ["TopMetal2", 1540.08, 901.90], ["TopMetal2", 2554.96, 901.90], ["TopMetal2", 3569.84, 901.90], ["TopMetal2", 4584.72, 901.90], ["TopMetal2", 5599.60, 901.90]]
sources.VSS = [["TopMetal2", 525.20, 864.10], ["TopMetal2", 1540.08, 864.10], ["TopMetal2", 2554.96, 864.10], ["TopMetal2", 3569.84, 864.10], ["TopMetal2", 4584.72, 864.10], ["TopMetal2", 5599.60, 864.10]]

# Layout decks
# The kit's extra DRC rules run on one core and took over an hour on this die; over 10,000 cells a
# release leaves them out, so every run does the same.
[decks]
extra_rules = false

# Modes
[[mode]]
name = "func"
sdc = ["constraints/freesia_tm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/freesia_tm_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/freesia_tm_capture.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched by placement"

# Lockup latches
[[allow]]
what = "latch"
names = ["scan_chain_*_lockup_*"]
reason = "lockup latches where a scan chain passes between the core and the fabric clock, open while the launching clock is low"

# Inputs that the design does not read
# The interface description lists them: the AHB slave takes word transfers only
# (hsize 2, so haddr[1:0] carry nothing), ignores burst and protection, and
# treats BUSY as IDLE (htrans[0]); a receive lane checks the fragment sequence on
# its first word, and the fragment's last word adds nothing.
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hburst", "hprot", "htrans[0]"]
reason = "AHB-Lite word slave: byte-lane address bits, burst and protection attributes and the BUSY code are ignored"

[[allow]]
what = "unread_input"
names = ["rx0_last", "rx1_last", "rx2_last", "rx3_last"]
reason = "the fragment sequence number is checked on the fragment's first word, so its last word changes nothing"

# Fabric to core crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.fabric_request"]
reason = "request level of the bridge's four-phase handshake, taken by a two-flop synchroniser in the core"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.fabric_write", "u_ahb_bridge.fabric_addr", "u_ahb_bridge.fabric_wdata"]
reason = "payload held still while the request is high, sampled in the core only on the synchronised request's rising edge"

# Core to fabric crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.core_ack", "u_ahb_bridge.core_alive", "u_regs.irq_level"]
reason = "acknowledge, liveness and interrupt levels, each taken by a two-flop synchroniser on hclk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.core_rdata"]
reason = "read word held still while the acknowledge is high, sampled on hclk only after the synchronised acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through their domain's reset synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift", "capture"]
reason = "in the test modes the synchronisers are bypassed and the tester drives the raw resets between test-clock pulses"
