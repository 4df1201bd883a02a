# Block LEF abstract read back

# Read the abstract
set lef_file $::env(HANDOFF_LEF)
set netlist_file $::env(HANDOFF_NETLIST)
set taps_file $::env(HANDOFF_TAPS)
puts "handoff_check_lef: $lef_file against the ports of $netlist_file"
read_lef [file join $::env(FLOW_HOME) platforms ihp-sg13g2 lef sg13g2_tech.lef]
read_lef $lef_file
set master [[ord::get_db] findMaster freesia_tm]
if {$master eq "NULL"} {
  puts "handoff_check_lef: FAIL no macro freesia_tm in $lef_file"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set failures 0
if {![$master isBlock]} {
  puts "handoff_check_lef: FAIL freesia_tm is of class [$master getType], not BLOCK"
  incr failures
}

# List the netlist's ports
# The declarations follow the module header, one per line, as write_verilog writes them.
set ports {}
set stream [open $netlist_file]
set in_header 1
while {[gets $stream line] >= 0} {
  if {$in_header} {
    set in_header [expr {![string match *)\; $line]}]
    continue
  }
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);$} $line -> direction first last name]} {
    if {$first eq ""} {
      dict set ports $name [string toupper $direction]
    } else {
      for {set bit [expr {min($first, $last)}]} {$bit <= max($first, $last)} {incr bit} {
        dict set ports "$name\[$bit\]" [string toupper $direction]
      }
    }
  } elseif {[string trim $line] ne ""} {
    break
  }
}
close $stream
if {[dict size $ports] == 0} {
  puts "handoff_check_lef: FAIL no port declarations after the module header of $netlist_file"
  exit 1
}

# Check every signal pin
set pin_shapes {}
set signal_pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  if {![dict exists $ports $name]} {
    puts "handoff_check_lef: FAIL pin $name is no port of the netlist"
    incr failures
    continue
  }
  incr signal_pins
}
dict for {name direction} $ports {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    puts "handoff_check_lef: FAIL port $name has no pin"
    incr failures
    continue
  }
  if {[$mterm getIoType] ne $direction} {
    puts "handoff_check_lef: FAIL pin $name is [$mterm getIoType], the port is $direction"
    incr failures
  }
  set on_edge 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend pin_shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box xMin] <= 0 || [$box yMin] <= 0 || [$box xMax] >= $width || [$box yMax] >= $height} {
        set on_edge 1
      }
    }
  }
  if {!$on_edge} {
    puts "handoff_check_lef: FAIL pin $name has no shape on the die's edge"
    incr failures
  }
}
puts "handoff_check_lef: [dict size $ports] ports, $signal_pins signal pins"

# Read the supply taps
set taps {}
set stream [open $taps_file]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^sources\.(\S+) = \[(.*)\]$} $line -> net_name points]} {
    foreach {point layer x y} [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $points] {
      dict lappend taps $net_name [list $layer [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    }
  }
}
close $stream

# Check the supply pins
# Each tap needs a pin with a TopMetal2 shape under it and a TopMetal1 shape that meets that one.
foreach {net_name use} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $net_name]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
    puts "handoff_check_lef: FAIL no $use pin $net_name"
    incr failures
    continue
  }
  if {![dict exists $taps $net_name]} {
    puts "handoff_check_lef: FAIL no taps for $net_name in $taps_file"
    incr failures
    continue
  }
  set found 0
  foreach tap [dict get $taps $net_name] {
    lassign $tap tap_layer x y
    set served 0
    foreach mpin [$mterm getMPins] {
      set upper {}
      set lower {}
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        dict lappend pin_shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$layer eq $tap_layer && [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
          set upper $box
        } elseif {$layer eq "TopMetal1"} {
          set lower $box
        }
      }
      if {$upper ne {} && $lower ne {} && [$lower xMin] <= [$upper xMax] && [$upper xMin] <= [$lower xMax]
          && [$lower yMin] <= [$upper yMax] && [$upper yMin] <= [$lower yMax]} {
        set served 1
      }
    }
    if {$served} {
      incr found
    } else {
      puts "handoff_check_lef: FAIL no $net_name pin on $tap_layer and TopMetal1 at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
      incr failures
    }
  }
  puts "handoff_check_lef: $net_name pins at $found of [llength [dict get $taps $net_name]] taps"
}

# Check the obstructions
# Metal1 to Metal5 are covered over the core, which leaves less than 3% of the die around it.
# No obstruction may overlap a pin.
set covered {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
  if {$area > 0.97 * $width * $height} {
    dict set covered $layer 1
  }
  if {[dict exists $pin_shapes $layer]} {
    foreach shape [dict get $pin_shapes $layer] {
      lassign $shape x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        puts "handoff_check_lef: FAIL an obstruction on $layer overlaps a pin at ([expr {$x0 / double($dbu)}], [expr {$y0 / double($dbu)}])"
        incr failures
      }
    }
  }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  if {![dict exists $covered $layer]} {
    puts "handoff_check_lef: FAIL no obstruction over the core on $layer"
    incr failures
  }
}

if {$failures > 0} {
  puts "handoff_check_lef: FAIL $failures problems in $lef_file"
  exit 1
}
puts "handoff_check_lef: PASS [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um, every port pinned, supply pins at every tap, Metal1 to Metal5 covered"
exit 0
