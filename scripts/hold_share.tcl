# Hold buffer share of cell area

# Read the settings
set root [file normalize [file join [file dirname [info script]] ..]]
set ::env(FREESIA_ROOT) $root
set results [file join $root build flow results ihp-sg13g2 freesia_tm eco]
set odb_file [file join $results 6_final.odb]
if {[info exists ::env(HOLD_ODB)]} {
  set odb_file $::env(HOLD_ODB)
}
set modes {func shift capture}
if {[info exists ::env(HOLD_MODES)]} {
  set modes $::env(HOLD_MODES)
}

# Tighten the limit if asked
# A limit from the environment can only narrow the specification's 10%, never widen it.
set limit 10.0
if {[info exists ::env(HOLD_SHARE_PCT)]} {
  set limit [expr {min($limit, $::env(HOLD_SHARE_PCT))}]
}

# Run one session for each mode
# A mode's case analysis and clocks can't be taken back in a session, so the script starts itself
# again with HOLD_REPORT_SDC set and reads the verdict from the exit status.
if {![info exists ::env(HOLD_REPORT_SDC)]} {
  puts "hold_share: database $odb_file"
  puts "hold_share: limit $limit% of standard-cell area"
  set failed {}
  foreach mode $modes {
    set sdc [file join $root constraints freesia_tm_$mode.sdc]
    if {[string match *.sdc $mode]} {
      set sdc [file normalize $mode]
    }
    set ::env(HOLD_REPORT_SDC) $sdc
    set ::env(HOLD_ODB) $odb_file
    set ::env(HOLD_SHARE_LIMIT) $limit
    puts "hold_share: mode $mode from $sdc"
    set status [catch {exec openroad -exit -no_init -no_splash -threads 1 [info script] 2>@1} output]
    foreach line [split $output "\n"] {
      if {[string match "hold_share:*" $line] || [string match {*ERROR*} $line]} {
        puts $line
      }
    }
    if {$status != 0} {
      lappend failed $mode
    }
  }
  if {[llength $failed] > 0} {
    puts "hold_share: FAIL in [join $failed {, }]"
    exit 1
  }
  puts "hold_share: PASS in every mode"
  exit 0
}

# Read the SRAM names from the flow settings
set srams {}
set stream [open [file join $root flow config.mk]]
foreach line [split [read $stream] "\n"] {
  regexp {^SRAMS\s*=\s*(.*)$} $line -> srams
}
close $stream

# Load the fast corner, where hold binds
set cell_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2 lib]
set sram_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lib]
read_liberty [file join $cell_dir sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach sram $srams {
  read_liberty [file join $sram_dir ${sram}_fast_1p32V_m55C.lib]
}
read_db $::env(HOLD_ODB)
set ::clock_tree_built 1
read_sdc $::env(HOLD_REPORT_SDC)
set_propagated_clock [all_clocks]
source [file join $::env(FLOW_HOME) platforms ihp-sg13g2 setRC.tcl]
estimate_parasitics -placement

# Sort the standard cells
# Hold cells can only be told by name, because the clock balance inserts the same delay cells and
# the resizer marks every cell that it inserts alike.
# repair_timing names each hold buffer "hold" and a number, in the tree, global-route and ECO
# repairs. flow/repair_modes.tcl names each delay cell that it puts in front of a hold endpoint
# "hold_mend" and a number. No other step uses either name.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set timed_area 0.0
set hold_count 0
set mend_count 0
set timed_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {^hold(_mend)?[0-9]+$} [$inst getName] -> mend]} {
    continue
  }
  set hold_area [expr {$hold_area + $area}]
  incr hold_count
  if {$mend ne ""} {
    incr mend_count
  }

  # Count the cell for this mode if a hold check in it sees its output
  set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set slack [get_property $output slack_min]
  if {$slack ne "" && $slack < 1e10} {
    set timed_area [expr {$timed_area + $area}]
    incr timed_count
  }
}

# Judge the share
# Every mode runs on the same cells, so the whole hold-cell area is held to the limit in each.
set limit $::env(HOLD_SHARE_LIMIT)
set mode [regsub {^freesia_tm_} [file rootname [file tail $::env(HOLD_REPORT_SDC)]] {}]
set share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 0.0}]
set timed_share [expr {$cell_area > 0 ? 100.0 * $timed_area / $cell_area : 0.0}]
set figure [format "%s %.2f%% (%d hold cells, %d of them hold_mend, %.0f of %.0f um2), %.2f%% on paths timed for hold in this mode (%d cells)" \
  $mode $share $hold_count $mend_count $hold_area $cell_area $timed_share $timed_count]
if {$share >= $limit} {
  puts "hold_share: FAIL $figure"
  exit 1
}
puts "hold_share: PASS $figure"
exit 0
