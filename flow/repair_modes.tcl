# Timing repair in every mode

# Load the writer of the test modes' constraints, the refresh of the extraction and the setup mends
source [file join $::env(FREESIA_FLOW) mode_constraints.tcl]
source [file join $::env(FREESIA_FLOW) eco_refresh.tcl]
source [file join $::env(FREESIA_FLOW) eco_mends.tcl]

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

# Find each endpoint's worst setup path in a scene, under a limit
# The paths stay valid only until the next search.
proc ::repair_modes_setup_ends {scene limit} {
  set found {}
  foreach end [find_timing_paths -path_delay max -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit] {
    set pin [get_full_name [$end pin]]
    set slack [get_property $end slack]
    if {![dict exists $found $pin] || $slack < [lindex [dict get $found $pin] 0]} {
      dict set found $pin [list $slack $end]
    }
  }
  return $found
}

# Report the setup that the hold repair cost, by where its buffers sit
# A path loses setup through a new hold buffer on it, or beside one, where a net of the path also
# feeds a new hold buffer for other loads. Losses under 5 ps are left out, and an endpoint that was
# over the limit before counts from the limit.
proc ::repair_modes_hold_cost {before names limit} {
  set holds {}
  set fed {}
  foreach name $names {
    dict set holds $name 1
  }

  # Count where the new hold buffers sit
  # A chain of them counts once, at its last cell. Its end drives registers, latches, clock gates
  # or macros directly, or logic, and its start shares its net with other loads or not.
  set block [ord::get_db_block]
  set at_end 0
  set shared 0
  set chains 0
  foreach name $names {
    set inst [$block findInst $name]
    set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength [lmap load $loads {expr {[dict exists $holds [$load getName]] ? $load : [continue]}}]] > 0} {
      continue
    }
    incr chains
    if {[llength [lmap load $loads {expr {[regexp {^(sg13g2_(s?df|dl|s?lgcp)|RM_)} [[$load getMaster] getName]] ? [continue] : $load}}]] == 0} {
      incr at_end
    }
    set start $inst
    while {1} {
      set driver_net [[$start findITerm A] getNet]
      set previous [lmap iterm [$driver_net getITerms] {expr {[$iterm isOutputSignal] && [dict exists $holds [[$iterm getInst] getName]] ? [$iterm getInst] : [continue]}}]
      if {[llength $previous] == 0} {
        break
      }
      set start [lindex $previous 0]
    }
    if {[llength [lmap iterm [[[$start findITerm A] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] > 1} {
      incr shared
    }
  }
  puts "repair_modes: [llength $names] new hold buffers in $chains chains, $at_end of them ending on registers, clock gates or macros alone, $shared starting on a net with other loads"

  foreach name $names {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
      foreach net [get_nets -quiet -of_objects $pin] {
        if {$net ne "NULL"} {
          dict set fed [get_full_name $net] 1
        }
      }
    }
  }
  foreach scene [sta::scenes] {
    set counts {through 0 beside 0 elsewhere 0}
    set worst {through {0.0 none} beside {0.0 none} elsewhere {0.0 none}}
    dict for {pin entry} [repair_modes_setup_ends $scene $limit] {
      lassign $entry slack end
      set old [expr {[dict exists $before $scene $pin] ? [dict get $before $scene $pin] : $limit}]
      set loss [expr {$old - $slack}]
      if {$loss < 0.005} {
        continue
      }
      set class elsewhere
      foreach path_pin [[$end path] pins] {
        if {![$path_pin is_top_level_port] && [dict exists $holds [get_full_name [$path_pin instance]]]} {
          set class through
          break
        }
        foreach net [get_nets -quiet -of_objects $path_pin] {
          if {$net ne "NULL" && [dict exists $fed [get_full_name $net]]} {
            set class beside
          }
        }
      }
      dict incr counts $class
      if {$loss > [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $loss $pin]
      }
    }
    if {[::tcl::mathop::+ {*}[dict values $counts]] == 0} {
      continue
    }
    puts [format "repair_modes: hold repair cost setup in %-12s through a new hold buffer %4d (worst %.3f ns), beside one %4d (%.3f ns), elsewhere %4d (%.3f ns)" \
      $scene [dict get $counts through] [lindex [dict get $worst through] 0] [dict get $counts beside] [lindex [dict get $worst beside] 0] \
      [dict get $counts elsewhere] [lindex [dict get $worst elsewhere] 0]]
    foreach class {through beside elsewhere} {
      if {[dict get $counts $class] > 0} {
        puts [format "repair_modes:   worst %-9s %.3f ns at %s" $class {*}[dict get $worst $class]]
      }
    }
  }
}

# Repair slew, capacitance and fanout
# The functional mode still has the flow's constraints here, with scan_mode and scan_en free, so
# that the nets of the test inputs are held to the limits too. The test modes time the same cells
# and wires with the same Liberty, so they add no electrical check.
set design_args {-verbose}
if {[info exists ::env(ECO_SLEW_MARGIN)] && $::env(ECO_SLEW_MARGIN) ne ""} {
  lappend design_args -slew_margin $::env(ECO_SLEW_MARGIN)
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
# On extracted parasitics an ECO works on the worst endpoints alone with a bounded number of moves
# (with ECO_ESTIMATE=1 its new and edited nets get the placement estimate, flow/eco.tcl). On the
# runs/014 database the full repair took WNS from -1.93 to -0.59 ns in its first 20 iterations and
# then stalled at about 20 s an iteration, and -max_iterations alone did not stop it.
set timing_args [list -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT) -verbose]
if {[info exists ::env(MATCH_CELL_FOOTPRINT)] && $::env(MATCH_CELL_FOOTPRINT)} {
  lappend timing_args -match_cell_footprint
}
set setup_args $timing_args
# Let the bounded repair go on past an endpoint that it cannot mend
# SETUP_REPAIR_TNS is the share of failing endpoints that it works on; at 0 the repair can stay on
# one endpoint for all its moves.
if {[info exists ::env(SETUP_REPAIR_ITERATIONS)]} {
  set tns_percent 0
  if {[info exists ::env(SETUP_REPAIR_TNS)]} {
    set tns_percent $::env(SETUP_REPAIR_TNS)
  }
  lappend setup_args -max_iterations $::env(SETUP_REPAIR_ITERATIONS) -repair_tns $tns_percent
}
# SETUP_SKIP_BUFFER_REMOVAL=1 (the ECO rounds) keeps the repair from removing buffers. On run 029's
# routed base, whose placement repair left more buffers, the first move of both trials of the first
# round stopped the session with GRT-0703 (no routing segment at a pin position).
if {[info exists ::env(SETUP_SKIP_BUFFER_REMOVAL)] && $::env(SETUP_SKIP_BUFFER_REMOVAL)} {
  lappend setup_args -skip_buffer_removal
}
# With ECO_REFRESH=1 the repair runs up to ECO_SETUP_PASSES passes, each judged on the extraction
# read again, until the slow scene keeps the setup margin. In run 030's round the repair reached
# its margin on its own view and the extraction read again showed two endpoints at -0.042 ns, of
# which sign-off failed one by 4 ps.
if {![info exists ::repair_modes_report_only]} {
  set setup_passes 1
  if {[info exists ::env(ECO_REFRESH)] && $::env(ECO_REFRESH) && [info exists ::env(ECO_SETUP_PASSES)]} {
    set setup_passes $::env(ECO_SETUP_PASSES)
  }
  for {set pass 1} {$pass <= $setup_passes} {incr pass} {
    repair_timing -setup {*}$setup_args
    eco_refresh_parasitics "after setup repair pass $pass" {slow fast}
    set worst [expr {1e9 * [sta::worst_slack_scene slow max]}]
    puts [format "repair_modes: setup pass %d leaves %.3f ns as the slow scene's worst setup slack on the extraction" $pass $worst]
    if {$worst >= $::env(SETUP_SLACK_MARGIN)} {
      break
    }
  }
}

# Buffer the slow drivers that the setup repair left, where ECO_SETUP_SLEW is set
# flow/eco_mends.tcl: each output pin over ECO_SETUP_SLEW ns on a failing path of the slow scene gets
# an sg13g2_buf_8 beside its driver; the log names each buffer that gains its endpoints nothing.
if {![info exists ::repair_modes_report_only] && [info exists ::env(ECO_SETUP_SLEW)] && $::env(ECO_SETUP_SLEW) ne ""} {
  eco_mend_setup slow $::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_SLEW) sg13g2_buf_8 3
  eco_refresh_parasitics "after the setup mends" {slow fast}
}

# Load the test modes' constraints once a session
# Commands of an SDC go to the mode of the current scene, so the scene is chosen before each read.
# An ECO writes them from its source database before it loads that itself. Elsewhere the session's
# database is written out for the writing sessions.
if {![info exists ::repair_modes_loaded]} {
  if {![info exists ::mode_constraints]} {
    set ::mode_constraints [file join $::env(OBJECTS_DIR) mode_constraints]
    file mkdir $::mode_constraints
    write_db [file join $::mode_constraints modes.odb]
    write_mode_constraints [file join $::mode_constraints modes.odb] $::mode_constraints
    file delete [file join $::mode_constraints modes.odb]
  }
  foreach mode {shift capture} {
    foreach corner {slow fast} {
      sta::set_cmd_scene ${mode}_$corner
      read_sdc [file join $::mode_constraints ${mode}_$corner.sdc]
    }
  }
  sta::set_cmd_scene slow

  # Read the test scenes' parasitics after their constraints
  # A port load that arrives after the first timing update does not reach the net's reduced
  # parasitics until they are read again, so the test scenes get theirs only now.
  if {[info exists ::env(ECO_SPEF_SLOW)] && [info exists ::env(ECO_SPEF_FAST)]} {
    foreach mode {shift capture} {
      foreach corner {slow fast} {
        puts "repair_modes: reading $::env(ECO_SPEF_[string toupper $corner]) for ${mode}_$corner"
        read_spef -corner ${mode}_$corner $::env(ECO_SPEF_[string toupper $corner])
      }
    }
  } else {
    estimate_parasitics -placement
  }
  set ::repair_modes_loaded 1

  # Give the nets that the steps so far made or changed their estimate in the test scenes too
  eco_refresh_parasitics "with the test modes loaded" {shift_slow shift_fast capture_slow capture_fast}
}
repair_modes_report before

# Stop here when only the report is wanted
# The functional mode keeps its test inputs held, as the repair times it.
if {[info exists ::repair_modes_report_only]} {
  return
}

# Repair hold in every mode
# HOLD_SETUP_MARGIN, where set, replaces the setup margin that the hold repair keeps.
# The setup slacks under the kept margin and 0.5 ns more are noted first, to report what it cost.
lassign [repair_modes_hold_area] holds_before
set hold_args $timing_args
if {[info exists ::env(HOLD_SETUP_MARGIN)]} {
  lset hold_args 1 $::env(HOLD_SETUP_MARGIN)
}
set cost_limit [expr {[lindex $hold_args 1] + 0.5}]
set setup_before {}
foreach scene [sta::scenes] {
  dict for {pin entry} [repair_modes_setup_ends $scene $cost_limit] {
    dict set setup_before $scene $pin [lindex $entry 0]
  }
}
# Keep the input ports' nets out of the hold repair, where HOLD_KEEP_INPUTS is 1
# A net that the repair edits and then restores is timed on the placement estimate from then on. In
# runs/026's second round the net of the input rx3_error then read 215 fF against 107 fF extracted,
# which slowed the port's transition, so that a hold miss of 0.249 ns behind it read as met and
# stayed in the layout (runs/027). With the nets kept, the repair delays such a path at its capture
# end, behind the input buffer's other loads.
set port_nets {}
if {[info exists ::env(HOLD_KEEP_INPUTS)] && $::env(HOLD_KEEP_INPUTS)} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
      lappend port_nets [sta::find_net [[$bterm getNet] getName]]
    }
  }
  puts "repair_modes: [llength $port_nets] input nets kept out of the hold repair"
  set_dont_touch $port_nets
}
# With ECO_REFRESH=1 the repair runs up to three passes, each judged on the extraction read again
# (flow/eco_refresh.tcl), until every scene keeps the hold margin; otherwise it runs once. The delay
# cells below then mend what the passes left.
set hold_passes [expr {[info exists ::env(ECO_REFRESH)] && $::env(ECO_REFRESH) ? 3 : 1}]
for {set pass 1} {$pass <= $hold_passes} {incr pass} {
  repair_timing -hold {*}$hold_args
  if {$hold_passes == 1} {
    break
  }
  eco_refresh_parasitics "after hold repair pass $pass" [sta::scenes]
  set worst [tcl::mathfunc::min {*}[lmap scene [sta::scenes] {expr {1e9 * [sta::worst_slack_scene $scene min]}}]]
  puts [format "repair_modes: hold pass %d leaves %.3f ns as the worst hold slack of any scene on the extraction" $pass $worst]
  if {$worst >= $::env(HOLD_SLACK_MARGIN)} {
    break
  }
}
if {[llength $port_nets] > 0} {
  unset_dont_touch $port_nets
}

# Mend the hold misses that the repair left at their capture end
# repair_timing -hold leaves a few endpoints in every round (RSZ-0064). A delay cell in front of the
# endpoint pin alone delays no other path. It stays only where the pin's setup in every scene keeps
# the margin, and each endpoint gets at most four.
set setup_margin [lindex $hold_args 1]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set refused {}
set number 0
set kept 0
for {set round 1} {$round <= 4} {incr round} {
  set names {}
  foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $::env(HOLD_SLACK_MARGIN)] {
    set name [get_full_name [$end pin]]
    if {[$end check_role] eq "hold" && ![[$end pin] is_top_level_port] && ![dict exists $refused $name]} {
      dict set names $name 1
    }
  }
  set added {}
  set original_nets {}
  foreach name [dict keys $names] {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    dict set original_nets $name [[$iterm getNet] getName]
    # With ECO_REFRESH=1 an endpoint whose setup could not take a delay cell is refused before one
    # goes in, since a cell taken out under the incremental global router can stop it (GRT-0703).
    if {[info exists ::env(ECO_REFRESH)] && $::env(ECO_REFRESH)} {
      set slacks [lmap end [find_timing_paths -to [get_pins $name] -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        get_property $end slack
      }]
      if {[tcl::mathfunc::min 1e9 {*}$slacks] < $setup_margin + 0.8} {
        dict set refused $name 1
        continue
      }
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $name] -buffer_name hold_mend$number \
      -net_name hold_mend${number}_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr number

    # Take the new cell's name from the pin's driver, since the command appends a number to it
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match hold_mend* [[$driver getInst] getName]]} {
        dict set added $name [[$driver getInst] getName]
      }
    }
    if {![dict exists $added $name]} {
      error "repair_modes: no delay cell in front of $name"
    }
  }
  foreach {name cell} $added {
    set slacks [lmap end [find_timing_paths -to [get_pins $name] -path_delay max -group_path_count 1 -endpoint_path_count 1] {
      get_property $end slack
    }]
    if {[tcl::mathfunc::min 1e9 {*}$slacks] >= $setup_margin} {
      incr kept
      continue
    }
    dict set refused $name 1
    if {[get_cells -quiet $cell] ne ""} {
      eco_take_out_buffer $cell [dict get $original_nets $name]
    }
    if {[get_cells -quiet $cell] ne ""} {
      puts "repair_modes: $cell costs setup at $name but could not be taken out"
      incr kept
    }
  }
  puts "repair_modes: mending round $round tried [dict size $added] delay cells, [dict size $refused] endpoints refused for setup"
  if {[dict size $added] == 0} {
    break
  }
}
puts "repair_modes: $kept delay cells mend hold at their endpoints"
eco_refresh_parasitics "after the hold mends" [sta::scenes]

# Make the hold cells on failing setup paths faster where hold allows, where ECO_HOLD_TRIM is 1
# flow/eco_mends.tcl: each functional corner's failing setup paths are read in turn.
if {[info exists ::env(ECO_HOLD_TRIM)] && $::env(ECO_HOLD_TRIM)} {
  foreach scene {slow fast} {
    eco_trim_hold $scene $::env(SETUP_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN) \
      {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
  }
  eco_refresh_parasitics "after the hold cell trim" [sta::scenes]
}
repair_modes_report after
lassign [repair_modes_hold_area] holds
repair_modes_hold_cost $setup_before [lmap name $holds {expr {$name in $holds_before ? [continue] : $name}}] $cost_limit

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
