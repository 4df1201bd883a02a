# Placement checks

set failures 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]

# Check every macro
# A macro must be locked, inside the core, on the manufacturing grid, facing the centre channel and clear of the others.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  set orientation [$inst getOrient]
  if {$status ni {LOCKED FIRM}} {
    puts "check_place: FAIL macro $name is $status"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check_place: FAIL macro $name lies outside the core"
    incr failures
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    puts "check_place: FAIL macro $name is off the manufacturing grid"
    incr failures
  }
  set wanted [expr {[$box yMin] > $core_middle ? "R0" : "MX"}]
  if {$orientation ne $wanted} {
    puts "check_place: FAIL macro $name is $orientation, its strip needs $wanted"
    incr failures
  }
  foreach other $macros {
    set other_box [$other getBBox]
    set apart [expr {[$box xMax] <= [$other_box xMin] || [$other_box xMax] <= [$box xMin] || [$box yMax] <= [$other_box yMin] || [$other_box yMax] <= [$box yMin]}]
    if {$other ne $inst && !$apart} {
      puts "check_place: FAIL macro $name overlaps [$other getName]"
      incr failures
    }
  }
}
puts "check_place: [llength $macros] macros checked"

# Check every supply pin
# Connect the buffers that placement added first, so that only pins which no rule reaches stay open.
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_supplies < 20} {
        puts "check_place: FAIL [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
      incr open_supplies
    }
  }
}
incr failures $open_supplies
puts "check_place: supply pins checked, $open_supplies open"

# Check that the grid is whole and reaches every macro
# Cells are not on their rows until detailed placement, so only fixed instances are traced here.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "check_place: FAIL grid of $net: $message"
    incr failures
  }
}

# Check each mode's constraints in a session of its own
# A fresh session reads the placed database with one mode's SDC, so that the modes do not mix.
set ::env(CHECK_DB) $::env(OBJECTS_DIR)/check_place.odb
write_db $::env(CHECK_DB)
foreach sdc $::env(CHECK_SDC_FILES) {
  set ::env(CHECK_SDC) $sdc
  set status [catch {exec openroad -no_init -no_splash -exit [file join $::env(FREESIA_FLOW) check_mode.tcl] 2>@1} output]
  puts $output
  if {$status != 0} {
    puts "check_place: FAIL constraints of [file tail $sdc]"
    incr failures
  }
}

if {$failures > 0} {
  error "check_place: $failures failures"
}
puts "check_place: PASS"
