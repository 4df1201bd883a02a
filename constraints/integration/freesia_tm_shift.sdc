# Freesia-TM scan shift mode for integration

# Test clock
create_clock -name test_clk -period 25.0 [get_ports test_clk]
set_clock_uncertainty -setup 0.75 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

# Select the test clock
# scan_mode high makes the block's root muxes pass test_clk and bypasses its reset synchronisers.
set_case_analysis 1 [get_ports scan_mode]

# Shift through the chains
# scan_en high selects scan data, and the chains of group g then shift only in test-clock cycles
# 4k + g. Their group clocks are defined on the block's own clock gates and are not repeated here.
set_case_analysis 1 [get_ports scan_en]

# Ports
set lane_clock test_clk
set host_clock test_clk
source [file join [file dirname [info script]] freesia_tm_ports.sdc]

# Scan ports
set_input_delay -clock test_clk -max 12.5 [get_ports {scan_in[*]}]
set_input_delay -clock test_clk -min 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock test_clk -max 12.5 [get_ports {scan_out[*]}]
set_output_delay -clock test_clk -min 0.0 [get_ports {scan_out[*]}]

# Bound the asynchronous resets
# In the test modes rst_n and hresetn reach the registers directly and are changed between shifts.
set_max_delay 25.0 -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]
