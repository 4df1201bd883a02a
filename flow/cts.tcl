# Clock tree preparation

set block [ord::get_db_block]

# Find the centre of the cells on a net
# The driver is left out, so the centre is that of the loads alone.
proc load_centre {net} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}] $count]
}

# Move a cell so that its centre lies at a point
# Detailed placement after the tree legalises it.
proc move_centre {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Place each group gate among its registers
# Global placement leaves the gates beside the phase counter at the west end, while the registers
# of a group can spread over the whole die. A gate at their centre starts its tree in the middle.
foreach inst [$block getInsts] {
  if {![regexp {u_test_ctrl\.g_group\\?\[[0-3]\\?\]\.u_(core|fabric)_gate\.} [$inst getName]]} {
    continue
  }
  set centre [load_centre [[$inst findITerm GCLK] getNet]]
  if {$centre eq {}} {
    puts "cts: [$inst getName] drives nothing, left in place"
    continue
  }
  lassign $centre x y count
  move_centre $inst $x $y
  puts [format "cts: %s placed at the centre of its %d loads (%.0f, %.0f um)" [$inst getName] $count [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Place each root mux halfway between its clock pin and its gates
# In the functional mode the mux output is the root of the tree, and the builder buffers no net
# ahead of it, so the pin's own net must stay short as well as the way to the gates.
set dbu [$block getDbUnitsPerMicron]
foreach {name pin} {u_core_mux clk u_fabric_mux hclk} {
  set inst [$block findInst "u_test_ctrl.$name.u_mux"]
  set pin_box [[$block findBTerm $pin] getBBox]
  lassign [load_centre [[$inst findITerm X] getNet]] gates_x gates_y
  set x [expr {round(([$pin_box xMin] + [$pin_box xMax]) / 4.0 + $gates_x / 2.0)}]
  set y [expr {round(([$pin_box yMin] + [$pin_box yMax]) / 4.0 + $gates_y / 2.0)}]
  move_centre $inst $x $y
  puts [format "cts: %s placed between pin %s and its gates (%.0f, %.0f um)" $name $pin [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
