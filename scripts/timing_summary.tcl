# Placed timing summary

# Reads TIMING_DB at the slow corner with placement parasitics, ideal clocks,
# 5% derates and the mode SDC in TIMING_SDC, and prints setup WNS, TNS and
# the failing endpoint count of every clock, then the worst paths grouped by
# start and end unit. It judges a placement before the clock tree; sign-off
# judges the routed layout.

set kit_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $kit_lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist} {
  read_liberty $sram_lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(TIMING_DB)
read_sdc $::env(TIMING_SDC)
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
  # A clock that times no path has no path group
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
  if {![dict exists $groups $key] || $slack < [lindex [dict get $groups $key] 0]} {
    dict set groups $key [list $slack [expr {[dict exists $groups $key] ? [lindex [dict get $groups $key] 1] + 1 : 1}]]
  } else {
    dict set groups $key [list [lindex [dict get $groups $key] 0] [expr {[lindex [dict get $groups $key] 1] + 1}]]
  }
}
foreach {key value} $groups {
  puts [format "timing %s %8.3f %5d  %s" $mode {*}$value $key]
}
