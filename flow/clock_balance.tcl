# Clock tree balance

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the group gate or root mux above a net
# The search climbs through buffers, inverters and clock gates, following a gate's CLK. The answer
# is a tree (core or fabric), a group number and the gate, or root for registers on the mux's own net.
global branch_of_net
set branch_of_net {}
proc branch_of {net} {
  global branch_of_net
  set name [$net getName]
  if {[dict exists $branch_of_net $name]} {
    return [dict get $branch_of_net $name]
  }
  set branch none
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
    if {[regexp {^u_test_ctrl\.u_(core|fabric)_mux\.} [$driver getName] -> tree]} {
      set branch [list $tree root]
    } elseif {[regexp {^u_test_ctrl\.g_group\\?\[([0-3])\\?\]\.u_(core|fabric)_gate\.} [$driver getName] -> group tree]} {
      set branch [list $tree $group [$driver getName]]
    } elseif {[dict exists $inputs CLK]} {
      set branch [branch_of [dict get $inputs CLK]]
    } elseif {[dict size $inputs] == 1} {
      set branch [branch_of [lindex [dict values $inputs] 0]]
    }
  }
  dict set branch_of_net $name $branch
  return $branch
}

# Collect the slow-corner latency of a clock at every register clock pin, or at the pins given, by branch
# Clock gates hold a latch but are no sinks. The result maps each branch to a list of pin and latency.
proc branch_latencies {clock {pins {}}} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set result {}
  if {[llength $pins] == 0} {
    set pins [all_registers -clock_pins]
  }
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[$iterm getInst] findITerm GCLK] ne "NULL"} {
      continue
    }
    set latency {}
    foreach vertex [sta::Pin_vertices $pin] {
      set paths [$vertex path_iterator rise max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "^\\S+ slow \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
          set latency [expr {[$path arrival] * 1e9}]
        }
      }
      $paths finish
    }
    if {$latency ne ""} {
      dict lappend result [branch_of [$iterm getNet]] [list $pin $latency]
    }
  }
  return $result
}

# Summarise a list of pin and latency pairs
proc spread {entries} {
  set values [lmap entry $entries {lindex $entry 1}]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}]]
}

# Insert delay ahead of load pins
# A chain of cells goes in front of the pins, beside the first of them. The cells are chosen from
# their slow-corner delays with a light load; the caller measures again and corrects.
proc insert_delay {pins delay name} {
  set nets {}
  foreach pin $pins {
    dict lappend nets [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
  }
  if {[dict size $nets] > 1} {
    set count 0
    set number 0
    dict for {net net_pins} $nets {
      incr count [insert_delay $net_pins $delay ${name}_$number]
      incr number
    }
    return $count
  }
  set cells {}
  while {$delay > 0.12} {
    foreach {cell step} {sg13g2_dlygate4sd3_1 0.75 sg13g2_dlygate4sd1_1 0.35 sg13g2_buf_2 0.15} {
      if {$delay >= 0.8 * $step} {
        lappend cells $cell
        set delay [expr {$delay - $step}]
        break
      }
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[[sta::sta_to_db_pin [lindex $pins 0]] getInst] getBBox]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  foreach cell $cells {
    set inserted [insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name ${name}_delay -net_name ${name}_delay_net]
    set pins [get_pins [get_full_name $inserted]/A]
  }
  return [llength $cells]
}

# Pad a set of registers to a target latency
# A cell's delay depends on its load and slew, so the registers are measured again after each
# round, and the next request is scaled by what the last one achieved, by at most 1.25 since a
# first cell also takes the wire off the driver before it, for up to five rounds.
proc pad_to {clock measured insert target name} {
  set count 0
  set scale 1.0
  for {set round 1} {$round <= 5} {incr round} {
    set entries {}
    foreach part [dict values [branch_latencies $clock $measured]] {
      lappend entries {*}$part
    }
    lassign [spread $entries] earliest latest mean
    if {$round > 1} {
      set scale [expr {min(1.25, max(1.0, $request / max(0.01, $mean - $before)))}]
    }
    puts [format "clock_balance: %s round %d, %.3f ns against %.3f ns" $name $round $mean $target]
    if {$target - $mean < 0.08} {
      break
    }
    set before $mean
    set request [expr {($target - $mean) * $scale}]
    incr count [insert_delay $insert $request ${name}_$round]
  }
  return $count
}

# Report the branches of a clock
proc report_branches {clock latencies} {
  foreach branch [lsort [dict keys $latencies]] {
    lassign [spread [dict get $latencies $branch]] earliest latest mean
    lassign $branch tree group gate
    set label [expr {$gate eq "" ? "$tree $group" : "$tree $group [regsub {^.*\.} $gate {}]"}]
    puts [format "clock_balance: %-8s %-22s %6d pins, %.3f-%.3f ns, mean %.3f ns" $clock $label [llength [dict get $latencies $branch]] $earliest $latest $mean]
  }
}

# Show the clocks through the tree
set_propagated_clock [all_clocks]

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

# Lift the earliest clusters of each core group
# Wire lengths leave the clusters nearest a group gate up to 0.3 ns ahead of the group's mean. A cell
# ahead of the level-1 buffer above such a cluster brings it within CTS_LIFT_NS of the mean.
set latencies [branch_latencies clk]
set clusters {}
set all {}
dict for {branch entries} $latencies {
  if {[lindex $branch 0] ne "core" || [lindex $branch 1] eq "root"} {
    continue
  }
  foreach entry $entries {
    lappend all $entry
    set node NULL
    foreach iterm [[[sta::sta_to_db_pin [lindex $entry 0]] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set node [$iterm getInst]
      }
    }
    if {$node eq "NULL"} {
      continue
    }
    set input [expr {[$node findITerm CLK] ne "NULL" ? [$node findITerm CLK] : [$node findITerm A]}]
    set level1 NULL
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set level1 [$iterm getInst]
      }
    }
    if {$level1 ne "NULL" && [string match *_level1_* [$level1 getName]]} {
      dict lappend clusters [$level1 getName] [lindex $entry 1]
    }
  }
}
lassign [spread $all] earliest latest mean
set lifted 0
dict for {name values} $clusters {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set gap [expr {$mean - $::env(CTS_LIFT_NS) - $sum / [llength $values]}]
  if {$gap > 0.1} {
    incr lifted [insert_delay [get_pins $name/A] $gap lift$lifted]
  }
}
incr padded $lifted
puts [format "clock_balance: %d cells lift the earliest of %d clusters towards the mean %.3f ns" $lifted [dict size $clusters] $mean]

# Bring the registers on each root net to their tree's mean
# The reset synchronisers hang on the mux outputs, ahead of the group gates.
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

# Bring the fabric tree and the phase counter to the core tree's test-clock latency
# A shift group holds registers of both trees, and the fabric tree at the west end is much shorter.
# Delay ahead of the fabric mux's test input acts in the test modes only. The phase counter runs
# straight from test_clk, so in capture it would clock 2 ns before every other register. Its
# delay acts in every mode, and the functional constraints time its paths to the group gates'
# enables from test_clk to clk in 5 ns, so it is brought only within CTS_PHASE_LEAD_NS of the
# latest core register.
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
