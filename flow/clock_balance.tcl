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

# Collect the slow-corner latency of a clock at every register clock pin, by branch
# Clock gates hold a latch but are no sinks. The result maps each branch to a list of pin and latency.
proc branch_latencies {clock} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set result {}
  foreach pin [all_registers -clock_pins] {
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

# Bring the registers on each root net to their tree's mean
# The reset synchronisers hang on the mux outputs, ahead of the group gates. A cell's delay depends
# on its load and slew, so the padding is measured again and corrected for up to four rounds.
foreach {tree clock} {core clk fabric hclk} {
  for {set round 1} {$round <= 4} {incr round} {
    set latencies [branch_latencies $clock]
    if {![dict exists $latencies [list $tree root]]} {
      break
    }
    set all {}
    dict for {branch entries} $latencies {
      if {[lindex $branch 0] eq $tree && [lindex $branch 1] ne "root"} {
        lappend all {*}$entries
      }
    }
    lassign [spread $all] earliest latest mean
    set roots [dict get $latencies [list $tree root]]
    lassign [spread $roots] root_earliest root_latest root_mean
    puts [format "clock_balance: round %d, %s root registers %.3f ns against the tree mean %.3f ns" $round $tree $root_mean $mean]
    if {$mean - $root_mean < 0.1} {
      break
    }
    incr padded [insert_delay [lmap entry $roots {lindex $entry 0}] [expr {$mean - $root_mean}] ${tree}_root$round]
  }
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
# straight from test_clk, so in capture it would clock 2 ns before every other register.
for {set round 1} {$round <= 4} {incr round} {
  set latencies [branch_latencies test_clk]
  set parts {core {} fabric {} none {}}
  dict for {branch entries} $latencies {
    dict lappend parts [lindex $branch 0] {*}$entries
  }
  lassign [spread [dict get $parts core]] core_earliest core_latest core_mean
  set inserted 0
  foreach {part pins} [list fabric [get_pins u_test_ctrl.u_fabric_mux.u_mux/A1] none {}] {
    if {[llength [dict get $parts $part]] == 0} {
      continue
    }
    lassign [spread [dict get $parts $part]] earliest latest mean
    puts [format "clock_balance: round %d, test clock on the %s registers %.3f ns against the core mean %.3f ns" $round $part $mean $core_mean]
    if {$part eq "none"} {
      set pins [lmap entry [dict get $parts none] {lindex $entry 0}]
    }
    if {$core_mean - $mean > 0.1} {
      incr inserted [insert_delay $pins [expr {$core_mean - $mean}] test_${part}$round]
    }
  }
  incr padded $inserted
  if {$inserted == 0} {
    break
  }
}
report_branches test_clk [branch_latencies test_clk]
puts "clock_balance: $padded delay cells in all"

# Return to the functional view of the clocks
set_disable_timing -from A1 -to X $muxes
unset_case_analysis [get_ports scan_mode]
