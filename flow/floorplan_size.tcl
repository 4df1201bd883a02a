# Die size

# Sum the macro and logic areas
# Buffers and ties are left out, because the floorplan step removes the synthesis buffers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_area 0.0
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^sg13g2_(buf|tie)} [$master getName]]} {
    set logic_area [expr {$logic_area + $area}]
  }
}

# Size the core for the target utilisation
# The allowance covers scan flops, the clock trees and timing repair.
set growth $::env(FLOOR_GROWTH)
set utilisation [expr {$::env(FLOOR_UTILISATION) / 100.0}]
set core_area [expr {($macro_area + $growth * $logic_area) / $utilisation}]

# Solve for a die of the given aspect around that core
# (aspect * H - 2m) * (H - 2m) = core area
set aspect $::env(FLOOR_ASPECT)
set margin $::env(CORE_MARGIN)
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

# Round the height up to 2 um so that the width is whole
set height [expr {2.0 * ceil($height / 2.0)}]
set width [expr {$aspect * $height}]

set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
puts [format "Floorplan: macros %.0f um2, logic %.0f um2, growth %.2f, utilisation %.0f%%" $macro_area $logic_area $growth [expr {$utilisation * 100}]]
puts [format "Floorplan: core %.0f um2, die %.1f x %.1f um" $core_area $width $height]
