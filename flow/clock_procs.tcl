# Clock tree procedures

# Find the branch above a net
# The search climbs through buffers, inverters and clock gates, following a gate's CLK, to a group
# gate or root mux. The answer is a tree (core or fabric) with a group number and the gate, or with
# root for registers on the mux's own net.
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

# Collect a clock's latencies by branch
# The result maps each branch to the slow-corner latency at every register clock pin, or at the pins
# given, with clock gates left out. With ::clock_estimate set, a placement estimate is made first.
proc branch_latencies {clock {pins {}}} {
  if {$::clock_estimate} {
    estimate_parasitics -placement
  }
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
# A chain of cells goes in front of the pins, beside the first of them. The cells are chosen by their
# slow-corner delay at a light load, so the caller measures again and corrects.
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

# Pad registers to a latency
# The registers are measured again after each of up to five rounds, and the next request is scaled
# by what the last one achieved. The scale stops at 1.25, because a first cell also takes the wire
# load off the driver ahead of it.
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

# Find the tap above a register's clock pin
# The search climbs through buffers, delay cells and gate copies to the first cell named as a tap.
proc tap_above {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match *_tap [$driver getName]]} {
      return [$driver getName]
    }
    set input [expr {[$driver findITerm CLK] ne "NULL" ? [$driver findITerm CLK] : [$driver findITerm A]}]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Balance the taps of the core groups
# Delay goes ahead of every tap whose registers' mean latency is more than CTS_LIFT_NS before the
# latest tap's. The result is the cell count.
proc balance_taps {clock name} {
  set tap_values {}
  dict for {branch entries} [branch_latencies $clock] {
    if {[lindex $branch 0] ne "core" || [lindex $branch 1] eq "root"} {
      continue
    }
    foreach entry $entries {
      set tap [tap_above [sta::sta_to_db_pin [lindex $entry 0]]]
      if {$tap ne ""} {
        dict lappend tap_values $tap [lindex $entry 1]
      }
    }
  }
  if {[dict size $tap_values] == 0} {
    puts "$name: no taps found"
    return 0
  }
  set tap_means {}
  dict for {tap values} $tap_values {
    dict set tap_means $tap [expr {[::tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  set latest [tcl::mathfunc::max {*}[dict values $tap_means]]
  set cells 0
  set number 0
  dict for {tap mean} $tap_means {
    puts [format "%s: tap %-28s %5d pins, mean %.3f ns" $name $tap [llength [dict get $tap_values $tap]] $mean]
    if {$latest - $mean > $::env(CTS_LIFT_NS)} {
      incr cells [insert_delay [get_pins $tap/A] [expr {$latest - $mean}] ${name}$number]
    }
    incr number
  }
  puts [format "%s: %d cells bring %d taps towards the latest tap's mean %.3f ns" $name $cells [dict size $tap_means] $latest]
  return $cells
}

# Lift the earliest clusters
# In the core groups, a cell ahead of the level-1 buffer above a cluster brings it within CTS_LIFT_NS
# of the domain's mean. The result is the cell count.
proc lift_clusters {clock name} {
  set clusters {}
  set all {}
  dict for {branch entries} [branch_latencies $clock] {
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
  set cells 0
  dict for {cluster values} $clusters {
    set gap [expr {$mean - $::env(CTS_LIFT_NS) - [::tcl::mathop::+ {*}$values] / [llength $values]}]
    if {$gap > 0.1} {
      incr cells [insert_delay [get_pins $cluster/A] $gap ${name}$cells]
    }
  }
  puts [format "%s: %d cells lift the earliest of %d clusters towards the mean %.3f ns" $name $cells [dict size $clusters] $mean]
  return $cells
}
