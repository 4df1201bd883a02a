# Timing repair after the clock tree

# Find the root mux above a net
# The search climbs through buffers, inverters and clock gates, following a gate's CLK.
global tree_of_net
set tree_of_net {}
proc tree_of {net} {
  global tree_of_net
  set name [$net getName]
  if {[dict exists $tree_of_net $name]} {
    return [dict get $tree_of_net $name]
  }
  set tree none
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL"} {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict set inputs [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    if {[regexp {u_test_ctrl\.u_(core|fabric)_mux\.} [$driver getName] -> root]} {
      set tree $root
    } elseif {[dict exists $inputs CLK]} {
      set tree [tree_of [dict get $inputs CLK]]
    } elseif {[dict size $inputs] == 1} {
      set tree [tree_of [lindex [dict values $inputs] 0]]
    }
  }
  dict set tree_of_net $name $tree
  return $tree
}

# Measure the mean test-clock latency of each tree at the slow corner
proc tree_latencies {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set sums {core 0.0 fabric 0.0}
  set counts {core 0 fabric 0}
  foreach pin [all_registers -clock_pins] {
    set tree [tree_of [[sta::sta_to_db_pin $pin] getNet]]
    if {$tree eq "none"} {
      continue
    }
    set vertex [lindex [sta::Pin_vertices $pin] 0]
    set paths [$vertex path_iterator rise max]
    set latency {}
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ slow \S+ test_clk \^ \(clock prop\)} [$path tag]]} {
        set latency [expr {[$path arrival] * 1e9}]
      }
    }
    $paths finish
    if {$latency ne ""} {
      dict set sums $tree [expr {[dict get $sums $tree] + $latency}]
      dict incr counts $tree
    }
  }
  return [list [expr {[dict get $sums core] / max(1, [dict get $counts core])}] [expr {[dict get $sums fabric] / max(1, [dict get $counts fabric])}]]
}

# Show the test clock on both trees
# With scan_mode high, test_clk passes both root muxes, as in the shift and capture modes.
set muxes [get_cells -hierarchical "*u_test_ctrl?u_*_mux?u_mux"]
set_case_analysis 1 [get_ports scan_mode]
unset_disable_timing -from A1 -to X $muxes
set_propagated_clock [all_clocks]

# Pad the fabric tree to the core tree's latency
# A shift group holds registers of both trees, and the short fabric tree at the west end would
# clock them over a nanosecond early. Delay cells ahead of the fabric mux's test input add latency
# in the test modes only. The first cell's effect sets how many more are needed.
# Cells and nets take different names: insert_buffer numbers both from one counter, and a cell
# that shares its name with a net stops a Verilog reader.
set block [ord::get_db_block]
set fabric_mux [$block findInst u_test_ctrl.u_fabric_mux.u_mux]
set pad_pin [get_pins -of_objects [get_cells u_test_ctrl.u_fabric_mux.u_mux] -filter "name == A1"]
set location [$fabric_mux getLocation]
set dbu [$block getDbUnitsPerMicron]
set pad_location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
lassign [tree_latencies] core fabric
set gap [expr {$core - $fabric}]
puts [format "post_cts: test-clock latency core %.3f ns, fabric %.3f ns at the slow corner" $core $fabric]
set wanted 0
if {$gap > 0.1} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pad_pin -location $pad_location -buffer_name fabric_pad_dly -net_name fabric_pad_net
  lassign [tree_latencies] core fabric
  set step [expr {$gap - ($core - $fabric)}]
  set wanted [expr {$step > 0.05 ? round(($core - $fabric) / $step) : 0}]
}
for {set count 0} {$count < $wanted} {incr count} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pad_pin -location $pad_location -buffer_name fabric_pad_dly -net_name fabric_pad_net
}
lassign [tree_latencies] core fabric
puts [format "post_cts: after %d delay cells, core %.3f ns, fabric %.3f ns" [expr {$wanted + ($gap > 0.1)}] $core $fabric]

# Return to the functional view of the clocks
set_disable_timing -from A1 -to X $muxes
unset_case_analysis [get_ports scan_mode]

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
