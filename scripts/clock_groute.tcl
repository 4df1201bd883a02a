# Clock skew on global routing

# Read the settings
set root [file normalize [file join [file dirname [info script]] ..]]
set ::env(FREESIA_ROOT) $root
set results [file join $root build flow results ihp-sg13g2 freesia_tm base]
set odb_file [file join $results 4_cts.odb]
if {[info exists ::env(CLOCK_GROUTE_ODB)]} {
  set odb_file $::env(CLOCK_GROUTE_ODB)
}
foreach {name value} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}

# Load the slow corner and the functional mode
set cell_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2 lib]
set sram_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lib]
read_liberty [file join $cell_dir sg13g2_stdcell_slow_1p08V_125C.lib]
foreach sram {RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
  read_liberty [file join $sram_dir ${sram}_slow_1p08V_125C.lib]
}
read_db $odb_file
set ::clock_tree_built 1
read_sdc [file join $root constraints freesia_tm_func.sdc]
set_propagated_clock [all_clocks]
source [file join $::env(FLOW_HOME) platforms ihp-sg13g2 setRC.tcl]
source [file join $root flow fastroute.tcl]

# Route as the flow's global-route stage does, with the flow's clock wire rule only
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
source [file join $root flow clock_ndr.tcl]
global_route -allow_congestion
if {[info exists ::env(CLOCK_GROUTE_SPEF)]} {
  estimate_parasitics -global_routing -spef_file $::env(CLOCK_GROUTE_SPEF)
  puts "clock_groute: global-route parasitics written to $::env(CLOCK_GROUTE_SPEF)"
} else {
  estimate_parasitics -global_routing
}

# Collect each clk register pin's latest rising arrival by the core group gate above it
sta::worst_slack_cmd max
set arrivals {}
foreach pin [all_registers -clock_pins -clock clk] {
  set latest -1
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {clk \^ \(clock prop\)} [$path tag]]} {
      set latest [expr {max($latest, [$path arrival] * 1e9)}]
    }
  }
  $paths finish
  set net [[sta::sta_to_db_pin $pin] getNet]
  set group none
  for {set step 0} {$step < 20 && $net ne "NULL"} {incr step} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    if {[regexp {g_group\\?\[([0-3])\\?\]\.u_core_gate} [$driver getName] -> group]} {
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  dict lappend arrivals $group $latest
}

# Report each group and the whole domain
foreach group [lsort [dict keys $arrivals]] {
  set values [dict get $arrivals $group]
  set earliest [tcl::mathfunc::min {*}$values]
  set latest [tcl::mathfunc::max {*}$values]
  puts [format "clock_groute: clk group %-4s %5d pins, %.3f-%.3f ns, skew %.3f ns" $group [llength $values] $earliest $latest [expr {$latest - $earliest}]]
}
set values [concat {*}[dict values $arrivals]]
set earliest [tcl::mathfunc::min {*}$values]
set latest [tcl::mathfunc::max {*}$values]
puts [format "clock_groute: clk domain      %5d pins, %.3f-%.3f ns, skew %.3f ns" [llength $values] \
  $earliest $latest [expr {$latest - $earliest}]]
