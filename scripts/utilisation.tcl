# Core utilisation

# Read the database
# UTILISATION_ODB names it, by default the flow's final database. The specification's target is
# 52% within one point, and UTILISATION_BAND can only narrow the band.
set root [file normalize [file join [file dirname [info script]] ..]]
set results [file join $root build flow results ihp-sg13g2 freesia_tm eco]
set odb_file [expr {[info exists ::env(UTILISATION_ODB)] ? $::env(UTILISATION_ODB) : [file join $results 6_final.odb]}]
set target 52.0
set band [expr {[info exists ::env(UTILISATION_BAND)] ? min($::env(UTILISATION_BAND), 1.0) : 1.0}]
puts "utilisation: database $odb_file"
read_db $odb_file

# Add up the cells and the macros
# Fill and decap cells are spacers and are left out, while taps, antenna cells and every
# buffer count, as in the placer's and the sign-off figure.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

# Compare with the target
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set figure [format "%.2f%% (%d cells %.0f um2, %d macros %.0f um2, core %.0f um2), target %.1f%% +- %.1f" \
  $utilisation $cells $cell_area $macros $macro_area $core_area $target $band]
if {abs($utilisation - $target) > $band} {
  puts "utilisation: FAIL $figure"
  exit 1
}
puts "utilisation: PASS $figure"
exit 0
