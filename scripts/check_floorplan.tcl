# Floorplan and scan check

# Read the database
set root [file normalize [file join [file dirname [info script]] ..]]
set results [file join $root build flow results ihp-sg13g2 freesia_tm base]
set odb_file [file join $results 3_place.odb]
if {[info exists ::env(CHECK_ODB)]} {
  set odb_file $::env(CHECK_ODB)
}
set config_file [file join $root flow config.mk]
if {[info exists ::env(CHECK_CONFIG)]} {
  set config_file $::env(CHECK_CONFIG)
}
puts "check_floorplan: database $odb_file"
puts "check_floorplan: settings $config_file"
read_db $odb_file

# Read the flow settings
set settings {}
set stream [open $config_file]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $stream

# Set up the counts
set failures 0
set open_items 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Report one result
proc report {result text} {
  upvar #0 failures failures
  upvar #0 open_items open_items
  puts "check_floorplan: [format %-4s $result] $text"
  if {$result eq "FAIL"} {
    incr failures
  }
  if {$result eq "OPEN"} {
    incr open_items
  }
}

# Sort the instances
set macros {}
set cell_area 0.0
set macro_area 0.0
set flops {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^sg13g2_(fill|decap)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^sg13g2_sdf} [$master getName]]} {
    lappend scan_flops $inst
  } elseif {[regexp {^sg13g2_df} [$master getName]]} {
    lappend flops $inst
  }
}

# Find the stage of the database
# A placed database is held only to the upper bound, because the clock tree and repair have not
# added their cells yet.
set placed_only [expr {![regexp {^[4-6]_} [file tail $odb_file]]}]

# Check the utilisation
set target [dict get $settings FLOOR_UTILISATION]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set figure [format "utilisation %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %s%% +- 1" $utilisation $cell_area $macro_area $core_area $target]
if {$placed_only} {
  if {$utilisation > $target + 1.0} {
    report FAIL "$figure: already over at placement"
  } else {
    set room [expr {($target - $utilisation) / 100.0 * $core_area / $cell_area * 100.0}]
    report PASS [format "%s: at placement, leaving %.0f%% of cell area for the tree and repair" $figure $room]
  }
} elseif {abs($utilisation - $target) > 1.0} {
  report FAIL $figure
} else {
  report PASS $figure
}

# Check the outline
set aspect [expr {double([$die dx]) / [$die dy]}]
set wanted_aspect [dict get $settings FLOOR_ASPECT]
set text [format "die %.1f x %.1f um, aspect %.3f, target %s east-west" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $aspect $wanted_aspect]
report [expr {abs($aspect - $wanted_aspect) <= 0.01 ? "PASS" : "FAIL"}] $text

# Check the macros
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set halo [expr {round([dict get $settings FLOOR_MACRO_HALO] * $dbu)}]
set blockages [$block getBlockages]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set north [expr {[$box yMin] > $core_middle}]
  regexp {g_bank\\?\[([0-9]+)\\?\]} $name -> bank
  set wanted [expr {$north ? "R0" : "MX"}]
  set strip [expr {$north ? "north" : "south"}]
  if {[$inst getOrient] ne $wanted || ($bank < 4) != $north} {
    report FAIL "macro $name of bank $bank is [$inst getOrient] in the $strip strip"
  } else {
    report PASS "macro $name of bank $bank is $wanted in the $strip strip"
  }

  # Check its keep-out
  set covered 0
  foreach blockage $blockages {
    set area [$blockage getBBox]
    if {[$area xMin] <= [$box xMin] - $halo && [$area yMin] <= [$box yMin] - $halo
        && [$area xMax] >= [$box xMax] + $halo && [$area yMax] >= [$box yMax] + $halo} {
      set covered 1
    }
  }
  set text [format "macro %s has a keep-out of %.1f um" $name [expr {$halo / double($dbu)}]]
  report [expr {$covered ? "PASS" : "FAIL"}] $text
}
if {[llength $macros] != 16} {
  report FAIL "[llength $macros] macros, 16 expected"
}

# Check that no cell sits in a keep-out
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach blockage $blockages {
    set area [$blockage getBBox]
    if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax]
        && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
      incr intruders
    }
  }
}
report [expr {$intruders == 0 ? "PASS" : "FAIL"}] "$intruders cells inside keep-outs"

# Check the pin sides
set lanes_x0 [expr {[$core xMin] + [dict get $settings FLOOR_WEST_REGION] * $dbu}]
set quarter [expr {([$core xMax] - $lanes_x0) / 4.0}]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
set misplaced 0
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {$y >= [$die yMax] - $dbu} {
    set side north
  } elseif {$y <= [$die yMin] + $dbu} {
    set side south
  } elseif {$x <= [$die xMin] + $dbu} {
    set side west
  } else {
    set side east
  }
  set wanted ""
  set lane -1
  if {[regexp {^rx([0-3])_} $name -> lane]} {
    set wanted north
  } elseif {[regexp {^(tx|mod)([0-3])_} $name -> kind lane]} {
    set wanted south
  } elseif {[regexp {^(h|irq|test_clk|scan_)} $name]} {
    set wanted west
    set lane -1
  } elseif {$name in {clk rst_n}} {
    set wanted north
  }
  incr counted
  if {$side ne $wanted} {
    puts "check_floorplan:      pin $name is on the $side edge, not $wanted"
    incr misplaced
  } elseif {$lane >= 0 && ($x < $lanes_x0 + $lane * $quarter || $x > $lanes_x0 + ($lane + 1) * $quarter)} {
    puts "check_floorplan:      pin $name lies outside lane $lane's quarter"
    incr misplaced
  } elseif {$name in {clk rst_n} && abs($x - $centre) > 0.05 * [$die dx]} {
    puts "check_floorplan:      pin $name is away from the centre"
    incr misplaced
  }
}
report [expr {$misplaced == 0 ? "PASS" : "FAIL"}] "pin sides of $counted signal pins, $misplaced misplaced"

# Check the routing layers
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set lowest [dict get $settings MIN_ROUTING_LAYER]
set highest [dict get $settings MAX_ROUTING_LAYER]
report [expr {$lowest in $signal_layers && $highest in $signal_layers ? "PASS" : "FAIL"}] "flow routes signals on $lowest to $highest"
set wrong_layer 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ni $signal_layers} {
        incr wrong_layer
      }
    }
  }
}
report [expr {$wrong_layer == 0 ? "PASS" : "FAIL"}] "signal pins above Metal5: $wrong_layer"

# Check the scan flops
# The phase counter and the reset synchronisers stay out of the chains, so their flops are plain.
set plain_names {}
foreach inst $flops {
  if {![regexp {u_test_ctrl|reset} [$inst getName]]} {
    lappend plain_names [$inst getName]
  }
}
set text "[llength $scan_flops] scan flops, [llength $plain_names] plain flops outside the test control and reset synchronisers"
report [expr {[llength $plain_names] == 0 && [llength $scan_flops] > 0 ? "PASS" : "FAIL"}] $text

# Find the cell output that drives a net
proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# List a cell's connected inputs
proc inputs_of {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# List the input ports on a net
proc input_ports {net} {
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend ports [$bterm getName]
    }
  }
  return $ports
}

# Find the input port behind a net, through buffers
# Answers are kept by net, since the scan enable and the clocks reach thousands of flops.
set port_of_net [dict create]
proc source_port {net} {
  if {[dict exists $::port_of_net $net]} {
    return [dict get $::port_of_net $net]
  }
  set start $net
  set port ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [input_ports $net]
    if {[llength $bterms] > 0} {
      set port [lindex $bterms 0]
      break
    }
    set output [driver_of $net]
    if {$output eq "NULL" || [llength [inputs_of [$output getInst]]] != 1} {
      break
    }
    set net [[lindex [inputs_of [$output getInst]] 0] getNet]
  }
  dict set ::port_of_net $start $port
  return $port
}

# Find the group gate that clocks a pin
set clock_of_net [dict create]
proc clock_group {iterm} {
  set net [$iterm getNet]
  if {[dict exists $::clock_of_net $net]} {
    return [dict get $::clock_of_net $net]
  }
  set start $net
  set found {none -1}
  for {set depth 0} {$depth < 64} {incr depth} {
    set output [driver_of $net]
    if {$output eq "NULL"} {
      break
    }
    set inst [$output getInst]
    if {[regexp {^u_test_ctrl\.g_group\\?\[([0-3])\\?\]\.u_(core|fabric)_gate\.} [$inst getName] -> group domain]} {
      set found [list $domain $group]
      break
    }
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength [inputs_of $inst]] == 1} {
      set net [[lindex [inputs_of $inst] 0] getNet]
    } else {
      break
    }
  }
  dict set ::clock_of_net $start $found
  return $found
}

# Trace the chains
# Leave the scan_mode input of the output gate aside, because scan_out is gated by scan_mode.
set lengths {}
set group_flops {0 0 1 0 2 0 3 0}
set chained [dict create]
set chain_faults {}
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL"} {
    report FAIL "scan_out\[$chain\] does not exist"
    continue
  }
  set elements {}
  set port ""
  set net [$bterm getNet]
  for {set depth 0} {$depth < 100000 && $net ne "NULL"} {incr depth} {
    set ports [input_ports $net]
    if {[llength $ports] > 0} {
      set port [lindex $ports 0]
      break
    }
    set output [driver_of $net]
    if {$output eq "NULL"} {
      break
    }
    set inst [$output getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      lappend elements [list [$inst getName] flop {*}[clock_group [$inst findITerm CLK]] [source_port [[$inst findITerm SCE] getNet]]]
      set net [[$inst findITerm SCD] getNet]
    } elseif {[string match sg13g2_dllrq* $master]} {
      lappend elements [list [$inst getName] lockup {*}[clock_group [$inst findITerm GATE_N]] ""]
      set net [[$inst findITerm D] getNet]
    } else {
      set inputs {}
      foreach pin [inputs_of $inst] {
        if {[source_port [$pin getNet]] ne "scan_mode"} {
          lappend inputs $pin
        }
      }
      set net NULL
      if {[llength $inputs] == 1} {
        set net [[lindex $inputs 0] getNet]
      }
    }
  }
  set elements [lreverse $elements]
  set flops {}
  foreach element $elements {
    if {[lindex $element 1] eq "flop"} {
      lappend flops $element
    }
  }
  set length [llength $flops]
  lappend lengths $length
  if {$length == 0} {
    continue
  }
  if {$port ne "scan_in\[$chain\]"} {
    lappend chain_faults "chain $chain begins at '$port', not at scan_in\[$chain\]"
  }

  # Check the chain's group, ends, enables and domain changes
  set groups [lsort -unique [lmap element $elements {lindex $element 3}]]
  if {[llength $groups] == 1 && $groups >= 0} {
    dict incr group_flops $groups $length
  } else {
    lappend chain_faults "chain $chain spans groups [join $groups {, }]"
  }
  if {[lindex $flops 0 2] ne "core" || [lindex $flops end 2] ne "core"} {
    lappend chain_faults "chain $chain does not begin and end on core flops"
  }
  if {[regexp {\.first(\$|$)} [lindex $flops end 0]]} {
    lappend chain_faults "chain $chain ends on the synchroniser stage [lindex $flops end 0]"
  }
  foreach element $flops {
    dict set chained [lindex $element 0] 1
    if {[lindex $element 4] ne "scan_en"} {
      lappend chain_faults "[lindex $element 0] of chain $chain has its scan enable off scan_en"
    }
  }
  set previous ""
  set latch ""
  foreach element $elements {
    if {[lindex $element 1] eq "lockup"} {
      set latch $element
      continue
    }
    set change [expr {$previous ne "" && [lindex $previous 2] ne [lindex $element 2]}]
    if {$change && ($latch eq "" || [lindex $latch 2] ne [lindex $previous 2])} {
      lappend chain_faults "chain $chain passes from [lindex $previous 0] to [lindex $element 0] without a lockup latch on the launching clock"
    } elseif {!$change && $latch ne ""} {
      lappend chain_faults "lockup latch [lindex $latch 0] of chain $chain stands where the domain does not change"
    }
    set previous $element
    set latch ""
  }
}

# Judge the chains against the scan targets
if {[tcl::mathfunc::max {*}$lengths] == 0} {
  report OPEN "chains not stitched yet: every scan_out still follows its scan_in"
} else {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  report [expr {$shortest > 0 && $longest <= 1.1 * $shortest ? "PASS" : "FAIL"}] "chain lengths $shortest to $longest, within 10% wanted"
  set counts [dict values $group_flops]
  set fewest [tcl::mathfunc::min {*}$counts]
  set most [tcl::mathfunc::max {*}$counts]
  report [expr {$fewest > 0 && $most <= 1.1 * $fewest ? "PASS" : "FAIL"}] "group flop counts [join $counts {, }], within 10% wanted"
  set unchained 0
  foreach inst $scan_flops {
    if {![dict exists $chained [$inst getName]]} {
      incr unchained
    }
  }
  report [expr {$unchained == 0 ? "PASS" : "FAIL"}] "$unchained scan flops on no chain"
  foreach fault [lrange $chain_faults 0 19] {
    puts "check_floorplan:      $fault"
  }
  report [expr {[llength $chain_faults] == 0 ? "PASS" : "FAIL"}] "[llength $chain_faults] faults in chain groups, ends, scan enables and lockup latches"
}

# Accept an open item only where signoff/pending lists it
# The row must be removed once the chains are stitched, so a row without an open item fails.
set listed 0
set pending_file [file join $root signoff pending]
if {[file exists $pending_file]} {
  set stream [open $pending_file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^check_floorplan\.chains\s+(\S.*)$} $line -> reason]} {
      set listed 1
      if {$open_items > 0} {
        puts "check_floorplan: open item listed in signoff/pending: $reason"
      } else {
        report FAIL "signoff/pending still lists check_floorplan.chains, but the chains are stitched"
      }
    }
  }
  close $stream
}

# Conclude
puts "check_floorplan: $failures failed, $open_items open, [expr {$listed ? {listed} : {not listed}}]"
if {$failures > 0 || ($open_items > 0 && !$listed)} {
  exit 1
}
exit 0
