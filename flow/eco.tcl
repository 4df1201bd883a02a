# Repair of the routed database

source $::env(SCRIPTS_DIR)/util.tcl

# Write the test modes' constraints at each corner
# They are resolved on the source database before this session loads it, so that no two large
# sessions run at once. The timing repair touches no clock net, so the registers that the port
# budgets refer to keep their clock arrival.
source [file join $::env(FREESIA_FLOW) mode_constraints.tcl]
set ::mode_constraints [file join $::env(OBJECTS_DIR) mode_constraints]
write_mode_constraints $::env(ECO_SOURCE) $::mode_constraints

# Load the routed database with a scene for each mode and corner
set ::repair_in_modes 1
source [file join $::env(FREESIA_FLOW) functional_mode.tcl]
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ECO_SOURCE)
source [file join $::env(FREESIA_FLOW) layer_rc.tcl]
if {[env_var_equals ECO_WIRE_RC 1]} {
  source [file join $::env(FREESIA_FLOW) eco_wire_rc.tcl]
}

# Read the extracted parasitics into the functional scenes
# OpenSTA keeps parasitics by scene, so each file is read once for each mode. The test scenes get
# theirs with their constraints (flow/repair_modes.tcl). Without files the placement estimate
# stands in, which serves a trial on an unrouted database.
set extracted [expr {[env_var_exists_and_non_empty ECO_SPEF_SLOW] && [env_var_exists_and_non_empty ECO_SPEF_FAST]}]
if {$extracted} {
  foreach scene {slow fast} {
    set spef $::env(ECO_SPEF_[string toupper $scene])
    puts "eco: reading $spef for $scene"
    read_spef -corner $scene $spef
  }
}

# Read the flow's constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if {!$extracted} {
  estimate_parasitics -placement
}

# Estimate the nets that the repair makes or changes, where ECO_ESTIMATE is 1
# With the extraction alone a new net has no parasitics, so the session times a new buffer without
# its routed wire. With the estimator's source set to placement, each net that a repair creates or
# edits gets the placement estimate in every scene, and every other net keeps its extraction.
set estimate [expr {$extracted && [env_var_equals ECO_ESTIMATE 1]}]
if {$estimate} {
  est::set_parasitics_src placement
}

# Time recovery, removal and clock-gating checks as sign-off does
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Note every cell and net as routed
remove_fillers
set block [ord::get_db_block]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
proc ::eco_net_pins {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [eco_net_pins $net]
  }
}

# Balance the clock trees and repair in every mode
# The router's settings come first: its incremental mode reroutes what changes from here on.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# Take out the clock cells that the round undoes, before the incremental router starts
# flow/clock_eco_remove.tcl; the joined nets lose their wires and their drivers are joined again once
# the router runs, so that it takes them for changed nets.
if {![info exists ::repair_modes_report_only]} {
  source [file join $::env(FREESIA_FLOW) clock_eco_remove.tcl]
}
source $::env(FASTROUTE_TCL)
if {$routed} {
  global_route -start_incremental
}
if {[info exists ::clock_eco_rejoined]} {
  foreach name $::clock_eco_rejoined {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      $driver disconnect
      $driver connect $net
    }
  }
}

# Balance the clock trees on the extraction, unless only the view is wanted
# Delay cells ahead of the taps move the clock arrivals that the test modes' port budgets refer to,
# so those constraints are then resolved again, on the balanced tree.
if {![info exists ::repair_modes_report_only]} {
  source [file join $::env(FREESIA_FLOW) clock_eco.tcl]
  if {$clock_cells > 0} {
    unset ::mode_constraints
  }
}

# Repair slew and capacitance on the routed wires first, where ECO_ESTIMATE is 1
# repair_design runs here and again in flow/repair_modes.tcl, where it finds what this step left.
if {$estimate && ![info exists ::repair_modes_report_only]} {
  source [file join $::env(FREESIA_FLOW) eco_electrical.tcl]
  set margins {}
  if {[env_var_exists_and_non_empty CAP_MARGIN]} {
    lappend margins -cap_margin $::env(CAP_MARGIN)
  }
  repair_design {*}$margins
  eco_mend_electrical sg13g2_buf_8 sg13g2_buf_4
}
source [file join $::env(FREESIA_FLOW) repair_modes.tcl]

# Stop after the repair when only its timing is wanted
# A calling script such as scripts/compare_views.tcl goes on from here, and a run of its own ends.
if {[info exists ::eco_timing_only]} {
  return
}
if {[env_var_equals ECO_TIMING_ONLY 1]} {
  exit
}

# Legalise the new and resized cells around the others
# Every cell that the repair left alone is locked, so that only new and resized cells move.
set locked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
      && [lindex [dict get $cells_before $name] 1] eq [$inst getLocation]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
puts "eco: $locked cells locked, [expr {[llength [$block getInsts]] - $locked}] free to move"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Clear the wires of every net whose pins changed or moved
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [eco_net_pins $net]} {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lrange [dict get $cells_before $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set cleared 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "eco: [dict size $touched] nets touched, $cleared wires cleared"

# Stop after the edits on a database without wires
if {!$routed} {
  puts "eco: the database has no wires, so it is neither routed nor written"
  exit
}

# Take the double-width rule off the clock nets and route them again whole
# The detailed router writes back a net that it reroutes in part under the rule, or with wide and
# narrow wires mixed, with gaps that it does not report itself (runs/023 and runs/024), so these
# nets lose their wires and are routed again at one width like any other. Their drivers are joined
# again so that the incremental global router takes them for changed nets.
set unruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      $driver disconnect
      $driver connect $net
    }
    incr unruled
  }
}
puts "eco: $unruled nets taken off their non-default rule, to be routed again"

# Route the touched nets globally and in detail
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args

# Repair antennas and route again
# Rerouted long nets can break the antenna rule again, so the repair repeats up to three times.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Write the variant's filled database and constraints
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/5_route.sdc
puts "eco: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
