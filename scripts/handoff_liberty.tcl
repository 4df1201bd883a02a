# Block timing model

# Read the settings
# Load one corner in each session, because with several corners loaded the fast view gets the slow
# corner's clock-to-output.
set root [file normalize [file join [file dirname [info script]] ..]]
set corner $::env(HANDOFF_CORNER)
set odb_file $::env(HANDOFF_ODB)
set spef_file $::env(HANDOFF_SPEF)
set liberty_file $::env(HANDOFF_LIBERTY)
puts "handoff_liberty: corner $corner from $odb_file and $spef_file"

# Read the SRAM names from the flow settings
set srams {}
set stream [open [file join $root flow config.mk]]
foreach line [split [read $stream] "\n"] {
  regexp {^SRAMS\s*=\s*(.*)$} $line -> srams
}
close $stream
if {$srams eq {}} {
  puts "handoff_liberty: FAIL no SRAMS in flow/config.mk"
  exit 1
}

# Load the corner
# The kit characterises its SRAMs at -55 C for the fast corner, and the cells at -40 C.
set sram_corners {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C}
set cell_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2 lib]
set sram_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lib]
read_liberty [file join $cell_dir sg13g2_stdcell_$corner.lib]
foreach sram $srams {
  read_liberty [file join $sram_dir ${sram}_[dict get $sram_corners $corner].lib]
}
read_db $odb_file

# Read sign-off's parasitics
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
read_spef $spef_file
sta::set_path_divider /

# Check that every driver with a load is annotated
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} $report -> unannotated names partial]
    || $partial > 0} {
  puts "handoff_liberty: FAIL parasitics not read in full:\n$report"
  exit 1
}
foreach name [split [string trim $names] "\n"] {
  set name [string trim $name]
  set net [expr {[string match */* $name] ? [get_nets -quiet -of_objects [get_pins $name]] : [get_nets -quiet $name]}]
  set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
  if {[llength $loads] > 0} {
    puts "handoff_liberty: FAIL $name drives [llength $loads] loads without parasitics"
    exit 1
  }
}
puts "handoff_liberty: every loaded net annotated, $unannotated drivers without a load"

# Constrain the functional mode
# The constraints leave the port drivers out when ::timing_model is set.
set ::clock_tree_built 1
set ::timing_model 1
read_sdc [file join $root constraints freesia_tm_func.sdc]
set_propagated_clock [all_clocks]

# Write the model
write_timing_model -library_name freesia_tm_$corner -cell_name freesia_tm $liberty_file

# Measure the footprint and the leakage
# Give the die's area, as the LEF abstract does, rather than the cells'.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [expr {double([$die dx]) * [$die dy] / ($dbu * $dbu)}]
set leakage_pw [expr {[lindex [sta::design_power [sta::cmd_scene]] 2] * 1e12}]
puts [format "handoff_liberty: area %.0f um2, leakage %.1f uW" $area [expr {$leakage_pw / 1e6}]]

# Complete the model
# The tool writes the supplies as signal inputs and leaves out the leakage and the voltage map.
set stream [open $liberty_file]
set text [read $stream]
close $stream
proc edit {pattern replacement} {
  global text
  if {[regsub $pattern $text $replacement text] != 1} {
    puts "handoff_liberty: FAIL no single match for $pattern in the model"
    exit 1
  }
}

# Name the generator
edit {comment\s*: "";} {comment : "Written by make handoff (scripts/handoff_liberty.tcl) from the layout; do not edit";}

# Map the supplies
regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
edit {(nom_voltage\s*:[^\n]*\n)} "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n"
edit {pin\("VDD"\) \{\n[^\}]*\}} "pg_pin(\"VDD\") {\n      voltage_name : VDD;\n      pg_type : primary_power;\n    }"
edit {pin\("VSS"\) \{\n[^\}]*\}} "pg_pin(\"VSS\") {\n      voltage_name : VSS;\n      pg_type : primary_ground;\n    }"

# Give the footprint and the leakage
edit {\n    area : [0-9.]+ *\n} [format "\n    area : %.3f;\n    cell_leakage_power : %.1f;\n" $area $leakage_pw]

# Write the completed model
set stream [open $liberty_file w]
puts -nonewline $stream $text
close $stream
puts "handoff_liberty: wrote $liberty_file"
