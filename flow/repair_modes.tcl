# Timing repair in every mode

# Write one test mode's constraints with its port budgets resolved
# The port budgets in constraints/freesia_tm_ports.sdc follow the clock arrival of the register
# nearest the mean (at_mean_arrival). That measure reads every clock path of the session, and in a
# session that holds another mode it meets that mode's clocks and stops. Each test mode is therefore
# read in a session of its own, started from this file with REPAIR_MODES_SDC set, and written out.
if {[info exists ::env(REPAIR_MODES_SDC)]} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $library
    }
  }
  read_db $::env(REPAIR_MODES_ODB)
  source [file join $::env(PLATFORM_DIR) setRC.tcl]
  # An ECO resolves the budgets on sign-off's extracted parasitics, as sign-off does; with placement
  # estimates the ECO of runs/018 saw shift hold misses at input ports that sign-off did not.
  if {[info exists ::env(ECO_SPEF_SLOW)] && [info exists ::env(ECO_SPEF_FAST)]} {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(ECO_SPEF_[string toupper $corner])
    }
  } else {
    estimate_parasitics -placement
  }
  set ::clock_tree_built 1
  read_sdc $::env(REPAIR_MODES_SDC)
  write_sdc -no_timestamp $::env(REPAIR_MODES_OUT)
  puts "repair_modes: wrote $::env(REPAIR_MODES_OUT)"
  exit
}

# Report each mode's worst slack, total negative slack and failing endpoints
proc ::repair_modes_report {when} {
  foreach scene [sta::scenes] {
    set mode [expr {[string match *_* $scene] ? [lindex [split $scene _] 0] : "func"}]
    set corner [lindex [split $scene _] end]
    set values {}
    foreach side {max min} {
      set failing [llength [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]]
      lappend values [expr {1e9 * [sta::worst_slack_scene $scene $side]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $side]}] $failing
    }
    puts [format "repair_modes: %-6s %-7s %-4s setup %7.3f ns (TNS %9.3f, %5d ends)  hold %7.3f ns (TNS %9.3f, %5d ends)" $when $mode $corner {*}$values]
  }
}

# Measure the hold buffers' share of cell area
# repair_timing names each hold buffer "hold" and a number. Fill, decap and SRAMs are left out.
proc ::repair_modes_hold_area {} {
  set names {}
  set hold_area 0.0
  set cell_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [regexp {fill|decap} [$master getName]]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      lappend names [$inst getName]
      set hold_area [expr {$hold_area + $area}]
    }
  }
  return [list $names [expr {100.0 * $hold_area / $cell_area}]]
}

# Count the hold buffers that each mode's hold checks lean on
# A buffer counts for a mode when it lies on a hold path of that mode with less than 0.1 ns over the
# margin. A buffer can count for several modes, or for none once later cells have taken its place.
proc ::repair_modes_hold_use {names} {
  set counts {}
  foreach {mode scenes} {func {slow fast} shift {shift_slow shift_fast} capture {capture_slow capture_fast}} {
    set used {}
    set ends [find_timing_paths -path_delay min -scenes $scenes -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max [expr {$::env(HOLD_SLACK_MARGIN) + 0.1}]]
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set name [get_full_name [$pin instance]]
        if {[string match hold* $name]} {
          dict set used $name 1
        }
      }
    }
    dict set counts $mode [dict size $used]
  }
  return $counts
}

# Repair slew, capacitance and fanout
# The functional mode still has the flow's constraints here, with scan_mode and scan_en free, so
# that the nets of the test inputs are held to the limits too. The test modes time the same cells
# and wires with the same Liberty, so they add no electrical check.
set design_args {-verbose}
if {[info exists ::env(SLEW_MARGIN)]} {
  lappend design_args -slew_margin $::env(SLEW_MARGIN)
}
if {[info exists ::env(CAP_MARGIN)]} {
  lappend design_args -cap_margin $::env(CAP_MARGIN)
}
if {[info exists ::env(MATCH_CELL_FOOTPRINT)] && $::env(MATCH_CELL_FOOTPRINT)} {
  lappend design_args -match_cell_footprint
}
if {![info exists ::repair_modes_report_only]} {
  repair_design {*}$design_args
}

# Hold the functional mode's test inputs low
# With the test modes timed on their own, the functional mode is timed as sign-off times it.
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# Repair setup in the functional mode
# This runs before the test modes get their constraints. With them loaded, each setup move re-timed
# all six scenes: on the tree database 30 moves took 25 minutes on 3 threads. The test modes keep
# 4 ns of setup slack or more, and the hold repair below guards setup in every mode.
# On extracted parasitics the repair can only resize (new nets have no parasitics), so an ECO works
# on the worst endpoints alone with few iterations. On the runs/014 database the full repair took
# WNS from -1.93 to -0.59 ns in its first 20 iterations and then stalled at about 20 s an iteration,
# and -max_iterations alone did not stop it.
set timing_args [list -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT) -verbose]
if {[info exists ::env(MATCH_CELL_FOOTPRINT)] && $::env(MATCH_CELL_FOOTPRINT)} {
  lappend timing_args -match_cell_footprint
}
set setup_args $timing_args
if {[info exists ::env(SETUP_REPAIR_ITERATIONS)]} {
  lappend setup_args -max_iterations $::env(SETUP_REPAIR_ITERATIONS) -repair_tns 0
}
if {![info exists ::repair_modes_report_only]} {
  repair_timing -setup {*}$setup_args
}

# Load the test modes' constraints once a session
# Commands of an SDC go to the mode of the current scene, so the scene is chosen before each read.
if {![info exists ::repair_modes_loaded]} {
  set scratch [file join $::env(OBJECTS_DIR) repair_modes]
  file mkdir $scratch
  file delete $scratch/shift.sdc $scratch/capture.sdc
  write_db [file join $scratch modes.odb]
  set jobs {}
  foreach mode {shift capture} {
    set sdc [file join $::env(FREESIA_ROOT) constraints freesia_tm_$mode.sdc]
    lappend jobs "env REPAIR_MODES_SDC=$sdc REPAIR_MODES_ODB=$scratch/modes.odb REPAIR_MODES_OUT=$scratch/$mode.sdc\
      openroad -exit -no_init -no_splash -threads 1 [info script] > $scratch/$mode.log 2>&1 &"
  }
  puts "repair_modes: writing the shift and capture constraints in sessions of their own"
  exec sh -c "[join $jobs \n]\nwait"
  foreach mode {shift capture} {
    if {![file exists [file join $scratch $mode.sdc]]} {
      error "repair_modes: no $mode constraints, see [file join $scratch $mode.log]"
    }
    sta::set_cmd_scene ${mode}_slow
    read_sdc [file join $scratch $mode.sdc]
  }
  sta::set_cmd_scene slow
  file delete [file join $scratch modes.odb]
  set ::repair_modes_loaded 1
}
repair_modes_report before

# Stop here when only the report is wanted
if {[info exists ::repair_modes_report_only]} {
  unset_case_analysis [get_ports {scan_mode scan_en}]
  return
}

# Repair hold in every mode
# HOLD_SETUP_MARGIN, where set, replaces the setup margin that the hold repair keeps.
lassign [repair_modes_hold_area] holds_before
set hold_args $timing_args
if {[info exists ::env(HOLD_SETUP_MARGIN)]} {
  lset hold_args 1 $::env(HOLD_SETUP_MARGIN)
}
repair_timing -hold {*}$hold_args
repair_modes_report after

# Name the worst hold endpoints left in each scene
foreach scene [sta::scenes] {
  foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 3 -endpoint_path_count 1 -slack_max 0.0] {
    puts [format "repair_modes: left in %-12s %7.3f ns  %s to %s" $scene [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}

# Report the hold buffers by mode
lassign [repair_modes_hold_area] holds share
set use [repair_modes_hold_use $holds]
puts [format "repair_modes: %d hold buffers, %d of them new, %.2f%% of cell area" [llength $holds] \
  [expr {[llength $holds] - [llength $holds_before]}] $share]
puts [format "repair_modes: hold buffers on paths within 0.1 ns of the margin: func %d, shift %d, capture %d" \
  [dict get $use func] [dict get $use shift] [dict get $use capture]]

# Return the functional mode to the flow's constraints
unset_case_analysis [get_ports {scan_mode scan_en}]
