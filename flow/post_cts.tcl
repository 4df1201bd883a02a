# Timing repair after the clock tree

# Balance the clock trees
source [file join $::env(FREESIA_FLOW) clock_balance.tcl]

# Count the port budgets from the built tree
# The port delays refer to the register nearest the mean clock arrival once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair in every mode at both corners
source [file join $::env(FREESIA_FLOW) repair_modes.tcl]

# Legalise the repair cells
detailed_placement
check_placement -verbose
