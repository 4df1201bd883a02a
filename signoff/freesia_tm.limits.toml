# Freesia-TM packet aggregation engine: the specification's limits.
# One flat level, IHP SG13G2, default corners (slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C).
kind = "block"
kit = "ihp-sg13g2"

# Ceiling on the synthesised size: twice the estimate of 96,000 logic cells
# to which the frozen RTL synthesises at four classes per direction. The
# statement of work's 32,000 instances was an estimate of the same function.
cells = 192000

[limits]
# Static drop is 2% per rail at 1.25 times the worse workload's power.
# Drop is linear in current, so the bar at the workload's own power is 2% / 1.25.
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Clocks. Setup uncertainty is 3% of each period, hold uncertainty 50 ps.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

# Each shift group is pulsed on every fourth test-clock cycle.
[[timing.clock]]
name = "shift_clk*"
modes = ["shift"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.00]

[[timing.clock]]
name = "test_clk"
modes = ["shift", "capture"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

# Port budgets, counted from the mean clock arrival at the registers.
[[timing.port]]
name = ["rx*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["tx*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["mod*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["h*", "irq"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]

[[timing.port]]
name = "*"
modes = ["func", "shift", "capture"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Sustained throughput of the workload run: the least of the eight lane ports,
# in words per thousand cycles. One word per cycle each way is 1000.
[[goal]]
figure = "bench_throughput_permille"
min = 1000

# Outline from RTL freeze on: 3.5:1, long axis east-west, at 52% utilisation
# of the frozen netlist with its 16 SRAMs (about 6,180 x 1,766 um).
[[goal]]
figure = "die_area_um2"
max = 11000000
