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

# Take a buffer or delay cell out of a clock tree
# Its loads join its input net. The result names one of those loads (cell and pin), whose net is the
# joined net once no later removal joins it again. The incremental global router stops on
# such a join (GRT-0703), so flow/clock_eco_remove.tcl runs this before it starts.
proc take_out_clock_cell {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "clock_eco: no cell $name"
  }
  set input [$inst findITerm A]
  set output [$inst findITerm X]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
    error "clock_eco: $name is not a buffer or delay cell"
  }
  set anchor NULL
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set anchor $iterm
      break
    }
  }
  remove_buffers $name
  if {[$block findInst $name] ne "NULL"} {
    error "clock_eco: $name could not be taken out"
  }
  return [expr {$anchor eq "NULL" ? "" : [list [[$anchor getInst] getName] [[$anchor getMTerm] getName]]}]
}

# Collect the nets of the clock trees
# The search starts at the clock ports and passes buffers, inverters, delay cells, the root muxes and
# clock gates, and ends at registers, latches and macros.
proc clock_tree_nets {ports} {
  set block [ord::get_db_block]
  set nets {}
  set queue {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock] || ![regexp {^sg13g2_(buf|inv|dlygate|mux2|lgcp|slgcp)} [$master getName]]} {
        continue
      }
      if {[string match sg13g2_*lgcp* [$master getName]] && $pin ne "CLK"} {
        continue
      }
      if {[string match sg13g2_mux2* [$master getName]] && $pin ni {A0 A1}} {
        continue
      }
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return [dict values $nets]
}

# Repeat the clock wires whose loads see more than a slew
# Loads over the limit get repeaters on the straight line from the driver to their centre, at most
# spacing um apart. A net whose slow loads lie within one spacing of the driver is left to the other
# steps, since its slew comes from its load rather than its wire. The result is the cell count.
proc repeat_clock_wires {limit spacing cell name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set cells 0
  set number 0
  foreach net [clock_tree_nets {clk test_clk hclk}] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set slow {}
    set worst 0.0
    foreach iterm [loads_of $net] {
      set pin [get_pins [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]]
      set slew [get_property $pin slew_max]
      if {$slew > $limit} {
        lappend slow $iterm
        set worst [expr {max($worst, $slew)}]
      }
    }
    if {[llength $slow] == 0} {
      continue
    }
    lassign [eco_clock_xy [list $driver]] x0 y0
    lassign [eco_clock_xy $slow] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set repeats [expr {int(ceil($length / double($spacing))) - 1}]
    puts [format "%s: net %s, %d loads over %.3f ns (worst %.3f ns), %.0f um from %s, %d repeaters" \
      $name [$net getName] [llength $slow] $limit $worst $length [[$driver getInst] getName] [expr {max(0, $repeats)}]]
    if {$repeats < 1} {
      continue
    }
    set pins [lmap iterm $slow { get_pins [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]] }]
    for {set count $repeats} {$count >= 1} {incr count -1} {
      set fraction [expr {double($count) / ($repeats + 1)}]
      set x [expr {$x0 + $fraction * ($x1 - $x0)}]
      set y [expr {$y0 + $fraction * ($y1 - $y0)}]
      set repeater [insert_buffer -load_pins $pins -buffer_cell $cell -location [list $x $y] \
        -buffer_name ${name}${number}_ -net_name ${name}${number}_net]
      set pins [get_pins [get_full_name $repeater]/A]
      incr cells
    }
    incr number
  }
  puts "$name: $cells repeaters on $number clock nets"
  return $cells
}

# Find the centre of some pins in microns
proc eco_clock_xy {iterms} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      lassign [centre_of [$iterm getInst]] x y
    }
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set n [llength $iterms]
  return [list [expr {$sx / $n / $dbu}] [expr {$sy / $n / $dbu}]]
}
