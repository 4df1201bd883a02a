# Clock tree balance

# Find the block and its units
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Load the clock procedures
source [file join $::env(FREESIA_FLOW) clock_procs.tcl]
set ::clock_estimate 1

# Show the clocks through the tree
set_propagated_clock [all_clocks]

# Find the root muxes
set core_mux [$block findInst u_test_ctrl.u_core_mux.u_mux]
set fabric_mux [$block findInst u_test_ctrl.u_fabric_mux.u_mux]

# Balance the core groups
# The builder balances the registers below each group gate, and the trunk gives every gate about
# the same delay. Delay ahead of a gate brings its group's middle latency to the latest group's.
set latencies [branch_latencies clk]
report_branches clk $latencies
set middles {}
dict for {branch entries} $latencies {
  lassign $branch tree group gate
  if {$tree eq "core" && $group ne "root"} {
    lassign [spread $entries] earliest latest
    dict set middles $gate [expr {($earliest + $latest) / 2}]
  }
}
set target [tcl::mathfunc::max {*}[dict values $middles]]
set padded 0
set number 0
dict for {gate middle} $middles {
  if {$target - $middle > 0.1} {
    incr padded [insert_delay [get_pins $gate/CLK] [expr {$target - $middle}] core_gate$number]
  }
  incr number
}

# Balance the taps of the core groups
# Arms to the north and south rows run through a channel between banks and are longer than those
# along the centre channel.
incr padded [balance_taps clk tap_balance]

# Lift the earliest clusters of each core group
# Wire lengths leave the clusters nearest a tap up to 0.3 ns ahead of the domain's mean.
incr padded [lift_clusters clk lift]

# Balance the root registers
# The reset synchronisers hang on the mux outputs, ahead of the group gates, and are brought to their
# tree's mean.
foreach {tree clock} {core clk fabric hclk} {
  set latencies [branch_latencies $clock]
  if {![dict exists $latencies [list $tree root]]} {
    continue
  }
  set all {}
  dict for {branch entries} $latencies {
    if {[lindex $branch 0] eq $tree && [lindex $branch 1] ne "root"} {
      lappend all {*}$entries
    }
  }
  lassign [spread $all] earliest latest mean
  set roots [lmap entry [dict get $latencies [list $tree root]] {lindex $entry 0}]
  incr padded [pad_to $clock $roots $roots $mean ${tree}_root]
}
set latencies [branch_latencies clk]
report_branches clk $latencies
report_branches hclk [branch_latencies hclk]
puts "clock_balance: $padded delay cells in the functional trees"

# Show the test clock on both trees
# With scan_mode high, test_clk passes both root muxes, as in the shift and capture modes.
set muxes [get_cells -hierarchical "*u_test_ctrl?u_*_mux?u_mux"]
set_case_analysis 1 [get_ports scan_mode]
unset_disable_timing -from A1 -to X $muxes

# Balance the test clock's other loads
# A shift group holds registers of both trees, and delay ahead of the fabric mux's test input acts in
# the test modes only. The phase counter's delay acts in every mode, where its paths to the group
# gates' enables must meet 5 ns, so it stays CTS_PHASE_LEAD_NS ahead of the latest core register.
set latencies [branch_latencies test_clk]
set parts {core {} fabric {} none {}}
dict for {branch entries} $latencies {
  dict lappend parts [lindex $branch 0] {*}$entries
}
lassign [spread [dict get $parts core]] core_earliest core_latest core_mean
foreach {part insert} [list fabric [get_pins u_test_ctrl.u_fabric_mux.u_mux/A1] none {}] {
  set pins [lmap entry [dict get $parts $part] {lindex $entry 0}]
  if {[llength $pins] == 0} {
    continue
  }
  set target $core_mean
  if {$part eq "none"} {
    set insert $pins
    set target [expr {$core_latest - $::env(CTS_PHASE_LEAD_NS)}]
  }
  incr padded [pad_to test_clk $pins $insert $target test_$part]
}
report_branches test_clk [branch_latencies test_clk]
puts "clock_balance: $padded delay cells in all"

# Return to the functional view of the clocks
set_disable_timing -from A1 -to X $muxes
unset_case_analysis [get_ports scan_mode]
