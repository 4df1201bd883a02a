# Freesia-TM functional mode

# Core clock
create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.30 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.60 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Test clock
# Only the shift phase counter sees it in this mode, held clear by scan_mode, but its flops still need a clock.
create_clock -name test_clk -period 25.0 [get_ports test_clk]
set_clock_uncertainty -setup 0.75 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

# Select the functional clocks and data
# scan_mode low makes both root muxes pass clk and hclk, and scan_en low enables all four group gates
# with functional data at every scan flop. The flow leaves both free, so that its repairs buffer
# their nets and see the shift paths too.
if {![info exists ::flow_test_free]} {
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Stop test_clk at the root muxes
# The timer passes a clock through a mux input whether or not the select shuts it, so test_clk would reach every register.
set_disable_timing -from A1 -to X [get_cells -hierarchical "*u_test_ctrl?u_*_mux?u_mux"]

# Ports
set lane_clock clk
set host_clock hclk
source [file join [file dirname [info script]] freesia_tm_ports.sdc]

# Bound the fabric to core crossings
# hclk and clk are asynchronous. The bridge passes each transfer through synchronisers, so every path
# between the two clocks is bounded by one core period and has no hold relation.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Bound the core to fabric crossings
# The same handshake runs in the other direction, including the interrupt level.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Bound the asynchronous resets
# rst_n and hresetn assert asynchronously and are released through reset synchronisers.
set_max_delay 10.0 -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# Time the scan inputs against the core clock
# scan_en is 0 in this mode, so no register captures scan_in and the setup check from it is cut. The
# budget is the test modes' 12.5 ns, and the hold check stays.
set scan_in_timing [at_mean_arrival clk]
set_input_delay {*}$scan_in_timing -max 12.5 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_in_timing -min 0.0 [get_ports {scan_in[*]}]
set_false_path -setup -from [get_ports {scan_in[*]}]
