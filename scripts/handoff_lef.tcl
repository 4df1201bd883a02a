# Block LEF abstract

# Read the layout
set odb_file $::env(HANDOFF_ODB)
set lef_file $::env(HANDOFF_LEF)
puts "handoff_lef: layout $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Read the supply taps
set taps {}
set stream [open $::env(HANDOFF_TAPS)]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^sources\.(\S+) = \[(.*)\]$} $line -> net_name points]} {
    foreach {point layer x y} [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $points] {
      dict lappend taps $net_name [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    }
  }
}
close $stream
if {[lsort [dict keys $taps]] ne {VDD VSS}} {
  puts "handoff_lef: FAIL no taps for VDD and VSS in $::env(HANDOFF_TAPS)"
  exit 1
}

# Move the supply pins to the taps
# Each tap gets one pin of two shapes, the TopMetal2 strap under it and the nearest TopMetal1 strap
# of the same net. Both are cut to half the straps' pitch of 75.6 um on either side of the tap.
set reach [expr {round(37.8 * $dbu)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach tap [dict get $taps $net_name] {
    lassign $tap x y
    set upper {}
    set lower {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer eq "TopMetal2" && [$box yMin] <= $y && $y <= [$box yMax] && [$box xMin] <= $x && $x <= [$box xMax]} {
          set upper [list [expr {max([$box xMin], $x - $reach)}] [$box yMin] [expr {min([$box xMax], $x + $reach)}] [$box yMax]]
        }
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$layer eq "TopMetal1" && [$box yMin] <= $y && $y <= [$box yMax] && abs($centre - $x) <= $reach
            && ($lower eq {} || abs($centre - $x) < abs(([lindex $lower 0] + [lindex $lower 2]) / 2 - $x))} {
          set lower [list [$box xMin] [expr {max([$box yMin], $y - $reach)}] [$box xMax] [expr {min([$box yMax], $y + $reach)}]]
        }
      }
    }
    if {$upper eq {} || $lower eq {}} {
      puts "handoff_lef: FAIL no TopMetal2 and TopMetal1 strap of $net_name at the tap ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
      exit 1
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer TopMetal2] {*}$upper
    odb::dbBox_create $bpin [$tech findLayer TopMetal1] {*}$lower
    $bpin setPlacementStatus FIRM
  }
  puts "handoff_lef: [llength [dict get $taps $net_name]] taps on $net_name"
}

# Cover the core on the signal layers
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set obstructions {}
foreach layer $signal_layers {
  dict lappend obstructions $layer $core_box
}

# Add every shape outside the core, and every shape on the supply layers
# Nets are routed around the core too, so the margin between core and die edge is not empty.
# A via counts on both of its layers with its whole outline.
set supply_vias {}
proc add_shape {layers box is_via} {
  global obstructions supply_vias core_box signal_layers
  lassign $core_box core_x0 core_y0 core_x1 core_y1
  lassign $box x0 y0 x1 y1
  set outside [expr {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1}]
  foreach layer $layers {
    if {$layer ni $signal_layers && $is_via} {
      dict lappend supply_vias $layer $box
    } elseif {$layer ni $signal_layers || $outside} {
      dict lappend obstructions $layer $box
    }
  }
}
proc via_layers {via} {
  list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        add_shape [via_layers $via] $outline 1
      } else {
        add_shape [[$box getTechLayer] getName] $outline 0
      }
    }
  }
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [$shape getBox]
      set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        add_shape [via_layers $via] $outline 1
      } else {
        add_shape [[$shape getTechLayer] getName] $outline 0
      }
    }
  }
}

# Leave out the vias inside the supply straps
proc inside {box wires} {
  lassign $box x0 y0 x1 y1
  foreach wire $wires {
    lassign $wire wire_x0 wire_y0 wire_x1 wire_y1
    if {$wire_x0 <= $x0 && $wire_y0 <= $y0 && $x1 <= $wire_x1 && $y1 <= $wire_y1} {
      return 1
    }
  }
  return 0
}
dict for {layer boxes} $supply_vias {
  set wires [dict get $obstructions $layer]
  foreach box [lsort -unique $boxes] {
    if {![inside $box $wires]} {
      dict lappend obstructions $layer $box
    }
  }
}

# Keep the pins free
# An obstruction that overlaps a pin, such as the wire that leaves it, is split around it.
proc subtract {box cut} {
  lassign $box x0 y0 x1 y1
  lassign $cut cx0 cy0 cx1 cy1
  if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
    return [list $box]
  }
  set pieces {}
  if {$cx0 > $x0} { lappend pieces [list $x0 $y0 $cx0 $y1] }
  if {$cx1 < $x1} { lappend pieces [list $cx1 $y0 $x1 $y1] }
  set middle_x0 [expr {max($x0, $cx0)}]
  set middle_x1 [expr {min($x1, $cx1)}]
  if {$cy0 > $y0} { lappend pieces [list $middle_x0 $y0 $middle_x1 $cy0] }
  if {$cy1 < $y1} { lappend pieces [list $middle_x0 $cy1 $middle_x1 $y1] }
  return $pieces
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
      set cut [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
      set kept {}
      foreach box [dict get $obstructions $layer] {
        lappend kept {*}[subtract $box $cut]
      }
      dict set obstructions $layer $kept
    }
  }
}

# Write the abstract
# The tool writes the pins, and the obstructions are replaced by those above.
set tool_lef [file rootname $lef_file].tool.lef
write_abstract_lef -bloat_occupied_layers $tool_lef
set stream [open $tool_lef]
set text [read $stream]
close $stream
file delete $tool_lef
set lines {}
set layers {}
foreach layer [$tech getLayers] {
  if {[dict exists $obstructions [$layer getName]]} {
    lappend layers [$layer getName]
  }
}
foreach layer $layers {
  lappend lines "    LAYER $layer ;"
  foreach box [lsort -unique [dict get $obstructions $layer]] {
    lappend lines "      RECT [join [lmap value $box { format %.3f [expr {$value / double($dbu)}] }]] ;"
  }
}
if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n  OBS\n[join $lines \n]\n  END\n" text]} {
  puts "handoff_lef: FAIL no OBS section in the abstract that the tool wrote"
  exit 1
}
set stream [open $lef_file w]
puts $stream "# Written by make handoff (scripts/handoff_lef.tcl) from the layout; do not edit"
puts -nonewline $stream $text
close $stream
foreach layer $layers {
  puts "handoff_lef: [llength [lsort -unique [dict get $obstructions $layer]]] obstructions on $layer"
}
puts "handoff_lef: wrote $lef_file"
