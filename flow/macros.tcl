# SRAM placement

# Measure the core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Find each bank's two SRAMs
# The data SRAM is the wider one. Bank numbers come from the generate index in the instance name.
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {![regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
    error "SRAM [$inst getName] belongs to no bank"
  }
  dict lappend banks $bank $inst
}
if {[dict size $banks] != 8} {
  error "expected 8 banks of SRAMs, found [dict size $banks]"
}

# Order each bank's SRAMs from west to east
# The wider data SRAM goes west and the side SRAM east of it.
proc west_to_east {insts} {
  set sized {}
  foreach inst $insts {
    lappend sized [list [[$inst getMaster] getWidth] $inst]
  }
  set ordered {}
  foreach pair [lsort -integer -decreasing -index 0 $sized] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

# Measure a bank
# Each bank is its data SRAM with the side SRAM a halo to its east.
set halo $::env(FLOOR_MACRO_HALO)
set pair [west_to_east [dict get $banks 0]]
set data_width [expr {[[[lindex $pair 0] getMaster] getWidth] / double($dbu)}]
set side_width [expr {[[[lindex $pair 1] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[lindex $pair 0] getMaster] getHeight] / double($dbu)}]
set bank_width [expr {$data_width + $halo + $side_width}]

# Snap a location to the cell rows
proc snap {value origin step} {
  return [expr {$origin + $step * round(($value - $origin) / $step)}]
}

# Share the width out between the vertical channels
# Every bank has a channel to its east, at least FLOOR_BANK_CHANNEL wide, and the core's spare width widens them all.
set spare [expr {($core_x1 - $core_x0 - $::env(FLOOR_WEST_REGION) - 4 * $bank_width) / 4.0}]
set channel [expr {max($::env(FLOOR_BANK_CHANNEL), $spare)}]
set pitch [expr {$bank_width + $channel}]
puts [format "Banks: %.1f um wide, channels %.1f um" $bank_width $channel]

# Place the banks in two strips
# Banks 0 to 3 go north in R0, so that their pins face south, and banks 4 to 7 go south, mirrored
# (MX) to face north. Both strips leave the logic band of the lanes between them and the edge.
set north_y [snap [expr {$core_y1 - $::env(FLOOR_LOGIC_BAND) - $sram_height}] $core_y0 3.78]
set south_y [snap [expr {$core_y0 + $::env(FLOOR_LOGIC_BAND)}] $core_y0 3.78]
dict for {bank insts} $banks {
  set column [expr {$bank % 4}]
  set x [snap [expr {$core_x0 + $::env(FLOOR_WEST_REGION) + $column * $pitch}] $core_x0 0.48]
  if {$bank < 4} {
    set y $north_y
    set orientation R0
  } else {
    set y $south_y
    set orientation MX
  }
  foreach inst [west_to_east $insts] {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
    puts [format "Bank %d: %s at (%.2f, %.2f) %s" $bank [$inst getName] $x $y $orientation]
    set x [snap [expr {$x + [[$inst getMaster] getWidth] / double($dbu) + $halo}] $core_x0 0.48]
  }
}

# Block a halo around each bank
# One blockage covers both SRAMs of a bank and the gap between them.
dict for {bank insts} $banks {
  set first [[lindex $insts 0] getBBox]
  set second [[lindex $insts 1] getBBox]
  set x0 [expr {min([$first xMin], [$second xMin]) - round($halo * $dbu)}]
  set y0 [expr {min([$first yMin], [$second yMin]) - round($halo * $dbu)}]
  set x1 [expr {max([$first xMax], [$second xMax]) + round($halo * $dbu)}]
  set y1 [expr {max([$first yMax], [$second yMax]) + round($halo * $dbu)}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}
