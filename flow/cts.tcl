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

# Drive each root from a strong buffer beside its mux
# The tree builder puts its first buffer at the centre of the sinks, which left the mux driving
# a millimetre of wire. The buffer is held at the mux, and the tree starts from its output.
foreach {name pin} {u_core_mux clk u_fabric_mux hclk} {
  set mux [$block findInst "u_test_ctrl.$name.u_mux"]
  set root [[$mux findITerm X] getNet]
  lassign [lmap value [$mux getLocation] {expr {$value / 1000.0}}] x y
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$root getName]] -location [list $x $y] -buffer_name ${name}_root -net_name ${name}_root]]
  set mux_box [$mux getBBox]
  place_on_row $buffer [expr {[$mux_box xMax] + [[$buffer getMaster] getWidth] / 2}] [expr {([$mux_box yMin] + [$mux_box yMax]) / 2}]
  puts "cts: [$buffer getName] drives the $pin tree from beside its mux"
}
