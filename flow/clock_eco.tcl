# Clock balance on extracted parasitics

# Load the clock procedures
# The session holds the extracted parasitics, so no estimate is made.
source [file join $::env(FREESIA_FLOW) clock_procs.tcl]
source [file join $::env(FREESIA_FLOW) clusters.tcl]
set ::clock_estimate 0

# Count the cells that the balance adds or takes out
# Any change moves the clock arrivals that the test modes' port budgets refer to (flow/eco.tcl).
set clock_cells 0

# Count the cells that flow/clock_eco_remove.tcl took out
if {[info exists ::clock_eco_removed]} {
  incr clock_cells $::clock_eco_removed
}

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
set gate_cells 0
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
    incr gate_cells
  }
}
puts "clock_eco: $gate_cells gate copies given a driver"
incr clock_cells $gate_cells

# Repeat the clock wires that reach a load late
# The router can take a trunk far round the SRAM rows: on run 029's extraction the test clock's last
# repeater reached the core mux over 3.9 mm of wire for 1.1 mm between the pins, with 1.3 ns of
# slew at the mux input at the slow corner, so that the shift groups' insertion exceeded the clk
# domain's by 1.46 ns. Where CLOCK_ECO_WIRE_SLEW is set, each net of the trees whose load sees more
# slew than that at the slow corner gets repeaters on the straight line to the load, at most
# CLOCK_ECO_WIRE_SPACING um apart, so that the router joins shorter pieces.
if {[info exists ::env(CLOCK_ECO_WIRE_SLEW)] && $::env(CLOCK_ECO_WIRE_SLEW) ne ""} {
  incr clock_cells [repeat_clock_wires $::env(CLOCK_ECO_WIRE_SLEW) $::env(CLOCK_ECO_WIRE_SPACING) \
    $::env(CTS_BRANCH_CELL) clock_eco_repeat]
}

# Balance the taps and clusters again
# The tree was balanced on the placement estimate. On the extraction the arms and lower levels read
# differently, so the same two steps run again on the routed wires, before the timing repair.
# CLOCK_ECO_BALANCE=0 leaves the taps as they are: a balance by tap means delays whole taps, and so
# raises the latest register of each delayed tap (run 029's second round took clk group 1 from
# 3.360 to 3.592 ns at the slow corner).
if {![info exists ::env(CLOCK_ECO_BALANCE)] || $::env(CLOCK_ECO_BALANCE)} {
  incr clock_cells [balance_taps clk clock_eco_tap]
  incr clock_cells [lift_clusters clk clock_eco_lift]
}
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
set parts {core {} fabric {} none {}}
dict for {branch entries} [branch_latencies test_clk] {
  dict lappend parts [lindex $branch 0] {*}$entries
}
lassign [spread [dict get $parts core]] core_earliest core_latest core_mean
set fabric_pins [lmap entry [dict get $parts fabric] {lindex $entry 0}]
if {[llength $fabric_pins] > 0} {
  incr clock_cells [pad_to test_clk $fabric_pins [get_pins u_test_ctrl.u_fabric_mux.u_mux/A1] $core_mean clock_eco_fabric]
}

# Bring the test clock's own registers to the core's mean, where CLOCK_ECO_PHASE is 1
# The phase counter's registers hang on the test clock ahead of both muxes. The tree stage put them
# CTS_PHASE_LEAD_NS ahead of the core's latest register on the placement estimate; on run 030's
# extraction they were clocked at 2.628 ns at the slow corner and the core's registers from 3.652 to
# 4.225 ns, so that the test clock's domain spread 1.597 ns in capture and 1.314 ns in shift. Their
# paths end at each other and at the group gates' enables, which the test clock times over its
# 25 ns period, and the functional mode holds them clear. Delay ahead of their clock pins acts in
# every mode.
if {[info exists ::env(CLOCK_ECO_PHASE)] && $::env(CLOCK_ECO_PHASE)} {
  set own_pins [lmap entry [dict get $parts none] {lindex $entry 0}]
  if {[llength $own_pins] == 0} {
    error "clock_eco: no register hangs on the test clock ahead of the muxes"
  }
  incr clock_cells [pad_to test_clk $own_pins $own_pins $core_mean clock_eco_phase]
}
report_branches test_clk [branch_latencies test_clk]
set_disable_timing -from A1 -to X $muxes
unset_case_analysis [get_ports scan_mode]
puts "clock_eco: $clock_cells cells in all"
