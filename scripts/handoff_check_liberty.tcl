# Block timing model read back

# Read the settings
# Time only the functional mode, because the model is of that mode alone. The test modes'
# constraints are only read.
set root [file normalize [file join [file dirname [info script]] ..]]
set corner $::env(HANDOFF_CORNER)
set liberty_file $::env(HANDOFF_LIBERTY)
set sdc_file $::env(HANDOFF_SDC)
set timed [string match *_func.sdc $sdc_file]
puts "handoff_check_liberty: $liberty_file with [file tail $sdc_file]"
set failures 0

# Run a command and fail on any warning or error it prints
# A port that the model lacks, or a name in the constraints that matches nothing, is only a warning.
proc quietly {args} {
  global failures
  sta::redirect_string_begin
  set status [catch {uplevel 1 $args} message]
  set output [sta::redirect_string_end]
  foreach line [split "$output\n$message" "\n"] {
    if {[regexp {^(Warning|Error)} $line] || ($status && $line ne "")} {
      puts "handoff_check_liberty: FAIL [lindex $args 0]: $line"
      incr failures
    }
  }
}

# Read the model
quietly read_liberty [file join $::env(FLOW_HOME) platforms ihp-sg13g2 lib sg13g2_stdcell_$corner.lib]
quietly read_liberty $liberty_file
set cell [get_lib_cells -quiet freesia_tm_$corner/freesia_tm]
if {$cell eq ""} {
  puts "handoff_check_liberty: FAIL no cell freesia_tm in library freesia_tm_$corner"
  exit 1
}

# Check the area and the leakage
set stream [open $liberty_file]
set text [read $stream]
close $stream
set area [get_property $cell area]
set leakage [expr {[regexp {cell_leakage_power\s*:\s*([0-9.eE+-]+)\s*;} $text -> value] ? $value : 0}]
if {$area <= 0 || $leakage <= 0} {
  puts "handoff_check_liberty: FAIL area $area um2, leakage $leakage pW"
  incr failures
}

# Check that every port has arcs
# These have none in the functional mode: inputs that the block does not read (the AHB-Lite byte
# address, burst, protection and BUSY code, and the receive lanes' fragment end), the test
# selects held by case analysis, and scan_out, which is held low while scan_mode is low.
set idle {rx0_last rx1_last rx2_last rx3_last haddr[0] haddr[1] hburst[0] hburst[1] hburst[2]
  hprot[0] hprot[1] hprot[2] hprot[3] htrans[0] scan_mode scan_en
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}
set ends {}
foreach arcs [$cell timing_arc_sets] {
  dict incr ends [[$arcs to] name]
}
set ports 0
foreach port [get_lib_pins -of_objects $cell] {
  if {[$port is_bus] || [$port is_pwr_gnd]} {
    continue
  }
  incr ports
  set name [get_name $port]
  if {![dict exists $ends $name] && $name ni $idle} {
    puts "handoff_check_liberty: FAIL port $name has no timing arc"
    incr failures
  }
}
puts [format "handoff_check_liberty: %d ports, %d with arcs, area %.0f um2, leakage %.1f uW" \
  $ports [dict size $ends] $area [expr {$leakage / 1e6}]]

# Link the block between registers
quietly read_verilog [file join $root tests cases handoff freesia_tm_top.v]
quietly link_design freesia_tm_top
quietly read_sdc $sdc_file

# Time each register's path through the block
if {$timed} {
  foreach {port side} {rx0_valid input tx0_ready input mod0_change input hsel input
                       rx0_ready output tx0_valid output hreadyout output irq output} {
    set slacks {}
    foreach delay {max min} {
      set paths [find_timing_paths -through [get_pins block/$port] -path_delay $delay]
      if {[llength $paths] == 0} {
        puts "handoff_check_liberty: FAIL no constrained $delay path through the block's $port"
        incr failures
        lappend slacks "none"
        continue
      }
      lappend slacks [format %.3f [sta::time_sta_ui [[lindex $paths 0] slack]]]
    }
    puts [format "handoff_check_liberty: %-5s %-8s %-12s setup slack %8s ns, hold slack %8s ns" $corner $side $port {*}$slacks]
  }
}

if {$failures > 0} {
  puts "handoff_check_liberty: FAIL $failures problems with $liberty_file and [file tail $sdc_file]"
  exit 1
}
puts "handoff_check_liberty: PASS $liberty_file with [file tail $sdc_file]"
exit 0
