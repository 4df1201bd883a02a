# Freesia-TM scan shift mode

# Test clock
create_clock -name test_clk -period 25.0 [get_ports test_clk]
set_clock_uncertainty -setup 0.75 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

# Select the test clock
# scan_mode high makes both root muxes pass test_clk and bypasses the reset synchronisers.
set_case_analysis 1 [get_ports scan_mode]

# Shift through the chains
# scan_en high selects scan data and lets the phase counter open one group gate per test-clock cycle.
set_case_analysis 1 [get_ports scan_en]

# Group clocks
# Group g is pulsed in test-clock cycles 4k + g, so its clock follows master edges 2g+1, 2g+2 and 2g+9.
# Each clock sits on the core and the fabric gate of its group.
foreach group {0 1 2 3} {
  set gates [get_pins -hierarchical "*g_group?$group?.u_*_gate*/GCLK"]
  set edges [list [expr {2 * $group + 1}] [expr {2 * $group + 2}] [expr {2 * $group + 9}]]
  create_generated_clock -name shift_clk$group -source [get_ports test_clk] -master_clock test_clk -edges $edges $gates
  set_clock_uncertainty -setup 3.0 [get_clocks shift_clk$group]
  set_clock_uncertainty -hold 0.05 [get_clocks shift_clk$group]
}

# Ports
set lane_clock test_clk
set host_clock test_clk
source [file join [file dirname [info script]] freesia_tm_ports.sdc]

# Scan ports
set scan_timing [at_mean_arrival test_clk]
set_input_delay {*}$scan_timing -max 12.5 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_timing -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_timing -max 12.5 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_timing -min 0.0 [get_ports {scan_out[*]}]

# Bound the asynchronous resets
# In the test modes rst_n and hresetn reach the registers directly and are changed between shifts.
set_max_delay 25.0 -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]
