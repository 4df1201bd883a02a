# Clock tree stage profile

# Read the settings
set root [file normalize [file join [file dirname [info script]] ..]]
set results [file join $root build flow results ihp-sg13g2 freesia_tm base]
set odb_file [file join $results 4_cts.odb]
if {[info exists ::env(CLOCK_ODB)]} {
  set odb_file $::env(CLOCK_ODB)
}
set mode func
if {[info exists ::env(CLOCK_MODE)]} {
  set mode $::env(CLOCK_MODE)
}
set corner slow
if {[info exists ::env(CLOCK_CORNER)]} {
  set corner $::env(CLOCK_CORNER)
}
set ::env(FREESIA_ROOT) $root

# Read the SRAM names from the flow settings
set srams {}
set stream [open [file join $root flow config.mk]]
foreach line [split [read $stream] "\n"] {
  regexp {^SRAMS\s*=\s*(.*)$} $line -> srams
}
close $stream

# Load the corner
set cell_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2 lib]
set sram_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lib]
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $corner] cell_view sram_view
read_liberty [file join $cell_dir $cell_view.lib]
foreach sram $srams {
  read_liberty [file join $sram_dir ${sram}_$sram_view.lib]
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the mode and the parasitics
set ::clock_tree_built 1
read_sdc [file join $root constraints freesia_tm_$mode.sdc]
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
  puts "clock_stages: parasitics from $::env(CLOCK_SPEF)"
} else {
  source [file join $::env(FLOW_HOME) platforms ihp-sg13g2 setRC.tcl]
  source [file join $root flow clock_wires.tcl]
  estimate_parasitics -placement
  puts "clock_stages: parasitics estimated from placement"
}
sta::worst_slack_cmd max

# Find the latest rising arrival of each clock at a pin
proc arrivals {pin} {
  set result {}
  foreach vertex [sta::Pin_vertices $pin] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        continue
      }
      set value [expr {[$path arrival] * 1e9}]
      if {![dict exists $result $clock] || [dict get $result $clock] < $value} {
        dict set result $clock $value
      }
    }
    $paths finish
  }
  return $result
}

# Find the driving pin of a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Find the clock input of a cell
# A root mux passes A0 in the functional mode and A1 in the test modes.
proc clock_input {inst} {
  set order [expr {$::mode eq "func" ? {CLK A A0} : {CLK A A1}}]
  foreach name $order {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Measure a net's load count and bounding box half perimeter
proc net_shape {net} {
  set xs {}
  set ys {}
  set loads 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set span [expr {($width + $height) / double($::dbu)}]
  return [list $loads $span]
}

# Print the stages from the clock port to a sink
proc print_chain {clock sink_iterm} {
  set stages {}
  set iterm $sink_iterm
  while {1} {
    set net [$iterm getNet]
    set driver [driver_of $net]
    lassign [net_shape $net] loads span
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $pin_name]
    set found [arrivals $pin]
    set arrival "       -"
    if {[dict exists $found $clock]} {
      set arrival [format %8.3f [dict get $found $clock]]
    }
    set slew [get_property $pin slew_max]
    set cell [[[$iterm getInst] getMaster] getName]
    lappend stages [format "    %s ns  slew %5.3f  %-20s %s (net %d loads, %.0f um)" $arrival $slew $cell $pin_name $loads $span]
    if {$driver eq "NULL"} {
      break
    }
    set iterm [clock_input [$driver getInst]]
    if {$iterm eq "NULL"} {
      break
    }
  }
  foreach line [lreverse $stages] {
    puts $line
  }
}

# Collect the sinks of each clock
set sinks {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[$iterm getInst] findITerm GCLK] ne "NULL"} {
    continue
  }
  dict for {clock latency} [arrivals $pin] {
    dict lappend sinks $clock [list $latency $iterm]
  }
}

# Report each clock's earliest and latest sinks
dict for {clock entries} $sinks {
  set sorted [lsort -real -index 0 $entries]
  set count [llength $sorted]
  set earliest [lindex $sorted 0 0]
  set latest [lindex $sorted end 0]
  puts [format "clock_stages: %s %s %s: %d sinks, %.3f-%.3f ns, skew %.3f ns" $mode $corner $clock $count $earliest $latest [expr {$latest - $earliest}]]
  foreach fraction {0.01 0.1 0.5 0.9 0.99} {
    set index [expr {int($fraction * ($count - 1))}]
    puts [format "clock_stages:   %2.0f%% of sinks by %.3f ns" [expr {$fraction * 100}] [lindex $sorted $index 0]]
  }
  puts "clock_stages:   latest sink"
  print_chain $clock [lindex $sorted end 1]
  puts "clock_stages:   earliest sink"
  print_chain $clock [lindex $sorted 0 1]
}

# Count the clock nets over the fanout limit and the worst clock-pin slew
set over 0
set worst_fanout 0
set clock_nets {}
foreach entries [dict values $sinks] {
  foreach entry $entries {
    set net [[lindex $entry 1] getNet]
    while {$net ne "NULL" && ![dict exists $clock_nets [$net getName]]} {
      dict set clock_nets [$net getName] 1
      lassign [net_shape $net] loads span
      set worst_fanout [expr {max($worst_fanout, $loads)}]
      if {$loads > 8} {
        incr over
      }
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        break
      }
      set input [clock_input [$driver getInst]]
      set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
  }
}
set worst_slew 0
set slow_pins 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > 0.150} {
    incr slow_pins
  }
}
puts [format "clock_stages: %d clock nets, %d over 8 loads (most %d)" [dict size $clock_nets] $over $worst_fanout]
puts [format "clock_stages: worst clock-pin slew %.3f ns at %s, %d pins over 0.150 ns" $worst_slew $worst_pin $slow_pins]
