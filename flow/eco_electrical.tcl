# Slew and capacitance repair on routed wires

# repair_design buffers a net along a Steiner tree of its pins, so a net that the router took the
# long way round keeps its miss: in runs/024 a sg13g2_nand4_1 drove 903 um of routed wire to a
# register 3.85 ns late at the slow corner, and no larger nand4 exists. This step reads what
# repair_design left, on the extracted parasitics, and buffers each such net at its cause:
#   - a driver over its slew or capacitance limit gets a strong buffer beside it, which then
#     drives the routed wire;
#   - inputs over their slew limit (an SRAM's own limit is 0.595 ns at the slow corner) on a net
#     whose driver is within its limits get a buffer beside them, so that the long wire ends at
#     the buffer's input.
# The new nets get the placement estimate (est::set_parasitics_src in flow/eco.tcl), and the
# router routes them with the other touched nets.

proc ::eco_electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[string match "*(VIOLATED)*" $line]} {
      dict set pins [lindex $line 0] 1
    }
  }
  return [dict keys $pins]
}

# The database keeps the escapes of a flat netlist's instance and net names ("g_dir\[1\]...."),
# which the timing reports print without
proc ::eco_electrical_escape {name} {
  string map {[ \\[ ] \\]} $name
}

proc ::eco_electrical_iterm {block name} {
  set slash [string last / $name]
  if {$slash < 0} {
    return NULL
  }
  set inst [$block findInst [eco_electrical_escape [string range $name 0 [expr {$slash - 1}]]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

proc ::eco_electrical_xy {iterms} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set n [llength $iterms]
  return [list [expr {$sx / $n / $dbu}] [expr {$sy / $n / $dbu}]]
}

# Buffer each net that still misses a limit; returns the number of buffers added
proc ::eco_mend_electrical {driver_cell load_cell} {
  set block [ord::get_db_block]
  set violators [eco_electrical_violators]
  puts "eco_electrical: [llength $violators] pins over a slew or capacitance limit after repair_design"
  # Sort the pins by net: a driver's own miss, or the inputs that miss
  set drivers {}
  set loads {}
  set skipped 0
  foreach name $violators {
    set iterm [eco_electrical_iterm $block $name]
    if {$iterm eq "NULL"} {
      incr skipped
      puts "eco_electrical: $name is a port, left as it is"
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      incr skipped
      puts "eco_electrical: $name is on a supply, clock or kept net, left as it is"
      continue
    }
    if {[$iterm isOutputSignal]} {
      dict set drivers [$net getName] $net
    } else {
      dict lappend loads [$net getName] $iterm
    }
  }
  set added 0
  dict for {name net} $drivers {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts "eco_electrical: $name has no driving cell, left as it is"
      continue
    }
    lassign [eco_electrical_xy [list $driver]] x y
    insert_buffer -net [get_nets $name] -buffer_cell $driver_cell -location [list $x $y] \
      -buffer_name eco_drive -net_name eco_drive_net
    incr added
  }
  dict for {name iterms} $loads {
    if {[dict exists $drivers $name]} {
      continue
    }
    lassign [eco_electrical_xy $iterms] x y
    set pins [lmap iterm $iterms { get_pins [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]] }]
    if {[llength $iterms] == 1} {
      insert_buffer -load_pins [lindex $pins 0] -buffer_cell $load_cell -location [list $x $y] \
        -buffer_name eco_load -net_name eco_load_net
    } else {
      insert_buffer -load_pins $pins -buffer_cell $load_cell -location [list $x $y] \
        -buffer_name eco_load -net_name eco_load_net
    }
    incr added
  }
  puts "eco_electrical: $added buffers added ([dict size $drivers] at drivers), $skipped pins left as they are"
  return $added
}
