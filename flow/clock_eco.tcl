# Clock balance on extracted parasitics

# Load the clock procedures
# The session holds the extracted parasitics, so no estimate is made.
source [file join $::env(FREESIA_FLOW) clock_procs.tcl]
source [file join $::env(FREESIA_FLOW) clusters.tcl]
set ::clock_estimate 0

# Give the slowest gate copies a driver
# A sg13g2_slgcp_1 copy drives its registers without a buffer (flow/cts.tcl), and the tree stage
# sized its load on an estimate of the clock wire. On runs/024's extraction the registers of some
# copies saw up to 168 ps of clock slew at the typical corner, against sign-off's 150 ps. Where a
# copy's registers see more than CLOCK_ECO_GATE_SLEW ns at the slow corner, a buffer beside the gate
# drives them, so that the gate drives one short wire. The registers are then clocked about one
# buffer later, which the balance below and the hold repair that follows see. The slowest copy
# read 0.277 ns at the slow corner in the ECO session on the base's extraction, and sign-off read
# 168 ps typical for the worst on runs/024, so 150 ps typical is about 0.245 ns slow; 0.23 ns keeps
# some margin (runs/026: 82 copies in the first round).
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set clock_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set clock_cells 0
foreach gate [[ord::get_db_block] getInsts] {
  if {[$gate getMaster] ne $gate_master} {
    continue
  }
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set worst 0.0
  foreach iterm [loads_of $net] {
    set pin [get_pins [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst > $::env(CLOCK_ECO_GATE_SLEW)} {
    set registers [llength [loads_of $net]]
    lassign [centre_of $gate] x y
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(CLOCK_ECO_GATE_CELL) \
      -location [list [expr {$x / double($clock_dbu)}] [expr {$y / double($clock_dbu)}]] \
      -buffer_name clock_eco_gate -net_name clock_eco_gate_net
    puts [format "clock_eco: gate %s drives %d registers at %.3f ns of slew, buffered" \
      [$gate getName] $registers $worst]
    incr clock_cells
  }
}
puts "clock_eco: $clock_cells gate copies given a driver"

# Balance the taps and clusters again
# The tree was balanced on the placement estimate. On the extraction the arms and lower levels read
# differently, so the same two steps run again on the routed wires, before the timing repair.
incr clock_cells [balance_taps clk clock_eco_tap]
incr clock_cells [lift_clusters clk clock_eco_lift]
puts "clock_eco: $clock_cells cells in the clk trees"

# Bring the fabric registers to the core's mean under the test clock
# The steps above delay core taps and clusters, which the test clock passes too, while the fabric's
# registers keep the delay that the tree stage gave them ahead of the fabric mux's test input. On
# runs/024's extraction they were clocked early in the test modes: shift group 0 spread 1.273 ns
# and the capture port registers 1.005 ns. Delay at that input acts in the test modes only. With
# scan_mode high, test_clk passes both root muxes, as in the shift and capture modes.
set muxes [get_cells -hierarchical "*u_test_ctrl?u_*_mux?u_mux"]
set_case_analysis 1 [get_ports scan_mode]
unset_disable_timing -from A1 -to X $muxes
set parts {core {} fabric {}}
dict for {branch entries} [branch_latencies test_clk] {
  if {[lindex $branch 0] in {core fabric}} {
    dict lappend parts [lindex $branch 0] {*}$entries
  }
}
lassign [spread [dict get $parts core]] core_earliest core_latest core_mean
set fabric_pins [lmap entry [dict get $parts fabric] {lindex $entry 0}]
if {[llength $fabric_pins] > 0} {
  incr clock_cells [pad_to test_clk $fabric_pins [get_pins u_test_ctrl.u_fabric_mux.u_mux/A1] $core_mean clock_eco_fabric]
}
report_branches test_clk [branch_latencies test_clk]
set_disable_timing -from A1 -to X $muxes
unset_case_analysis [get_ports scan_mode]
puts "clock_eco: $clock_cells cells in all"
