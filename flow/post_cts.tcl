# Timing repair after the clock tree

# Balance the clock trees
source [file join $::env(FREESIA_FLOW) clock_balance.tcl]

# Count the port budgets from the built tree
# The port delays refer to the register nearest the mean clock arrival once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners
# REPAIR_ALL_MODES = 1 repairs the test modes too (flow/repair_modes.tcl). It is off because a fresh
# session on the written tree database found the functional hold misses open again.
if {$::env(REPAIR_ALL_MODES)} {
  source [file join $::env(FREESIA_FLOW) repair_modes.tcl]
} else {
  repair_timing_helper
}

# Legalise the repair cells
detailed_placement
check_placement -verbose
