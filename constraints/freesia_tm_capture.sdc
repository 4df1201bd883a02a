# Freesia-TM scan capture mode

# Test clock
create_clock -name test_clk -period 25.0 [get_ports test_clk]
set_clock_uncertainty -setup 0.75 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

# Select the test clock
# scan_mode high makes both root muxes pass test_clk and bypasses the reset synchronisers.
set_case_analysis 1 [get_ports scan_mode]

# Capture into every group
# scan_en low opens all group gates together and selects functional data at every scan flop. It is
# left free here, so that its paths to the scan flops' enables, to the test enables of the clock
# gates and to the group gates' enables are timed as it changes between shift and capture. The
# scan data paths are timed here too, with every group clocked together.

# Ports
set lane_clock test_clk
set host_clock test_clk
source [file join [file dirname [info script]] freesia_tm_ports.sdc]

# Scan ports
set scan_timing [at_mean_arrival test_clk]
set_input_delay {*}$scan_timing -max 12.5 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$scan_timing -min 0.0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$scan_timing -max 12.5 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_timing -min 0.0 [get_ports {scan_out[*]}]

# Bound the asynchronous resets
# In the test modes rst_n and hresetn reach the registers directly and are changed between captures.
set_max_delay 25.0 -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]
