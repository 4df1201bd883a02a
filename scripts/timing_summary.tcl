# Placed timing summary

# Load the slow corner and the mode
set kit_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $kit_lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist} {
  read_liberty $sram_lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(TIMING_DB)
read_sdc $::env(TIMING_SDC)

# Estimate the wires with the sign-off derates
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_timing_derate -late 1.05
set_timing_derate -early 0.95
estimate_parasitics -placement

# Report each clock
set mode [file rootname [file tail $::env(TIMING_SDC)]]
foreach clock_object [all_clocks] {
  set clock [get_property $clock_object name]
  set worst 1e9
  set total 0.0
  set failing 0

  # Skip a clock that times no path, because it has no path group
  if {[catch {find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -endpoint_path_count 1} paths]} {
    puts "timing $mode $clock: no paths"
    continue
  }
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < $worst} {
      set worst $slack
    }
    if {$slack < 0.0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts [format "timing %s %s: WNS %.3f ns, TNS %.1f ns, %d failing endpoints" $mode $clock $worst $total $failing]
}

# Group the failing paths by unit
set groups {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
  set from [regsub {\.[^.]*$} [get_full_name [get_property $path startpoint]] {}]
  set to [regsub {\.[^.]*$} [get_full_name [get_property $path endpoint]] {}]
  set key "$from -> $to"
  set slack [get_property $path slack]
  set count 1
  if {[dict exists $groups $key]} {
    lassign [dict get $groups $key] worst_slack count
    incr count
    if {$worst_slack <= $slack} {
      set slack $worst_slack
    }
  }
  dict set groups $key [list $slack $count]
}

# Print the groups
foreach {key value} $groups {
  puts [format "timing %s %8.3f %5d  %s" $mode {*}$value $key]
}
