# Clock tree preparation

set block [ord::get_db_block]

# Estimate the clock wires on their layers
source [file join $::env(FREESIA_FLOW) clock_wires.tcl]

# Place a cell on the row site nearest a point
# FIRM keeps the tree builder, which moves the root driver towards its sinks, and the legaliser off it.
proc place_on_row {inst x y} {
  set master [$inst getMaster]
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set distance [expr {abs([$box yMin] + [$master getHeight] / 2 - $y) + max([$box xMin] - $x, 0, $x - [$box xMax])}]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $row $distance]
    }
  }
  set row [lindex $best 0]
  set box [$row getBBox]
  set site [$row getSpacing]
  set left [expr {min(max($x - [$master getWidth] / 2, [$box xMin]), [$box xMax] - [$master getWidth])}]
  set left [expr {[$box xMin] + ($left - [$box xMin]) / $site * $site}]
  $inst setOrient [$row getOrient]
  $inst setLocation $left [$box yMin]
  $inst setPlacementStatus FIRM
}

# Place each root mux at its clock pin
# The mux output is the root of the tree and the builder buffers no net ahead of it, so the mux
# sits on the row beside its pin and drives only the tree's first buffer.
foreach {name pin} {u_core_mux clk u_fabric_mux hclk} {
  set inst [$block findInst "u_test_ctrl.$name.u_mux"]
  set pin_box [[$block findBTerm $pin] getBBox]
  place_on_row $inst [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  puts [format "cts: %s placed beside pin %s at (%.1f, %.1f um)" $name $pin {*}[lmap value [$inst getLocation] {expr {$value / 1000.0}}]]
}
