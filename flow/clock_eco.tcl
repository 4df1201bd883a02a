# Clock balance on extracted parasitics

# Load the clock procedures
# The session holds the extracted parasitics, so no estimate is made.
source [file join $::env(FREESIA_FLOW) clock_procs.tcl]
set ::clock_estimate 0

# Balance the taps and clusters again
# The tree was balanced on the placement estimate. On the extraction the arms and lower levels read
# differently, so the same two steps run again on the routed wires, before the timing repair.
set clock_cells [balance_taps clk clock_eco_tap]
incr clock_cells [lift_clusters clk clock_eco_lift]
puts "clock_eco: $clock_cells delay cells in the clk trees"
