# Core utilisation

# Read the database
set root [file normalize [file join [file dirname [info script]] ..]]
set results [file join $root build flow results ihp-sg13g2 freesia_tm eco]
set odb_file [file join $results 6_final.odb]
if {[info exists ::env(UTILISATION_ODB)]} {
  set odb_file $::env(UTILISATION_ODB)
}
puts "utilisation: database $odb_file"
read_db $odb_file

# Add up the cells and the macros
# Leave out only fill and decap cells, so that taps, antenna cells and buffers count as they do in
# the placer's and the sign-off figure.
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
# A band from the environment can only narrow the specification's one point, never widen it.
set target 52.0
set band 1.0
if {[info exists ::env(UTILISATION_BAND)]} {
  set band [expr {min($::env(UTILISATION_BAND), 1.0)}]
}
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
