# Clock skew and insertion report

# Read the settings
set root [file normalize [file join [file dirname [info script]] ..]]
set ::env(FREESIA_ROOT) $root
set results [file join $root build flow results ihp-sg13g2 freesia_tm base]
set odb_file [file join $results 4_cts.odb]
if {[info exists ::env(CLOCK_ODB)]} {
  set odb_file $::env(CLOCK_ODB)
}
set modes {func shift capture}
if {[info exists ::env(CLOCK_MODES)]} {
  set modes $::env(CLOCK_MODES)
}

# Tighten the limits if asked
# A limit from the environment can only narrow the specification's figure, never widen it.
set skew_limit 0.6
set insertion_limit 3.0
if {[info exists ::env(CLOCK_SKEW_NS)]} {
  set skew_limit [expr {min($skew_limit, $::env(CLOCK_SKEW_NS))}]
}
if {[info exists ::env(CLOCK_INSERTION_NS)]} {
  set insertion_limit [expr {min($insertion_limit, $::env(CLOCK_INSERTION_NS))}]
}

# Run one session for each mode and corner
# A mode's case analysis and clocks can't be taken back in a session, and with both corners loaded
# the latencies mix them, so the script starts itself again with CLOCK_REPORT_SDC and
# CLOCK_REPORT_CORNER set and reads the verdict from the exit status.
if {![info exists ::env(CLOCK_REPORT_SDC)]} {
  puts "clock_report: database $odb_file"
  puts "clock_report: limits skew $skew_limit ns, insertion $insertion_limit ns"
  set failed {}
  foreach mode $modes {
    set sdc [file join $root constraints freesia_tm_$mode.sdc]
    if {[string match *.sdc $mode]} {
      set sdc [file normalize $mode]
    }
    set ::env(CLOCK_REPORT_SDC) $sdc
    set ::env(CLOCK_ODB) $odb_file
    foreach corner {slow fast} {
      set ::env(CLOCK_REPORT_CORNER) $corner
      puts "clock_report: mode $mode at the $corner corner, from $sdc"
      set status [catch {exec openroad -exit -no_init -no_splash -threads 1 [info script] 2>@1} output]
      foreach line [split $output "\n"] {
        if {[string match "clock_report:*" $line] || [string match {*ERROR*} $line]} {
          puts $line
        }
      }
      if {$status != 0} {
        lappend failed "$mode $corner"
      }
    }
  }
  if {[llength $failed] > 0} {
    puts "clock_report: FAIL in [join $failed {, }]"
    exit 1
  }
  puts "clock_report: PASS in every mode"
  exit 0
}

# Read the SRAM names from the flow settings
set srams {}
set stream [open [file join $root flow config.mk]]
foreach line [split [read $stream] "\n"] {
  regexp {^SRAMS\s*=\s*(.*)$} $line -> srams
}
close $stream

# Load the corner
# The fast SRAM view is characterised at -55 C, the cells at -40 C.
set corner $::env(CLOCK_REPORT_CORNER)
set cell_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2 lib]
set sram_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lib]
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $corner] cell_view sram_view
read_liberty [file join $cell_dir $cell_view.lib]
foreach sram $srams {
  read_liberty [file join $sram_dir ${sram}_$sram_view.lib]
}
read_db $::env(CLOCK_ODB)

# Read the mode and time the built tree
set ::clock_tree_built 1
read_sdc $::env(CLOCK_REPORT_SDC)
set_propagated_clock [all_clocks]
set spef_variable CLOCK_SPEF_[string toupper $corner]
if {[info exists ::env($spef_variable)]} {
  if {![file exists $::env($spef_variable)]} {
    puts "clock_report: ERROR $spef_variable names $::env($spef_variable), which does not exist"
    exit 1
  }
  read_spef $::env($spef_variable)
  puts "clock_report: parasitics from $::env($spef_variable)"
} else {
  source [file join $::env(FLOW_HOME) platforms ihp-sg13g2 setRC.tcl]
  source [file join $root flow clock_wires.tcl]
  estimate_parasitics -placement
  puts "clock_report: parasitics estimated from placement"
}

# Find the group gate above a net
set block [ord::get_db_block]
set net_group {}
proc group_of {net} {
  global net_group
  set name [$net getName]
  if {[dict exists $net_group $name]} {
    return [dict get $net_group $name]
  }
  set group none
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL"} {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict set inputs [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    if {[regexp {u_test_ctrl\.g_group\\?\[([0-3])\\?\]\.u_(core|fabric)_gate\.} [$driver getName] -> number tree]} {
      set group "$number $tree"
    } elseif {[dict exists $inputs CLK]} {
      set group [group_of [dict get $inputs CLK]]
    } elseif {[dict size $inputs] == 1} {
      set group [group_of [lindex [dict values $inputs] 0]]
    }
  }
  dict set net_group $name $group
  return $group
}

# Collect the rising-edge latency at every register clock pin
# Skip the clock gates, because their latch is no sink of the tree. The late latency is kept, so
# that one derate applies to every pin.
sta::worst_slack_cmd max
set arrivals {}
set macro_pins 0
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[$iterm getInst] findITerm GCLK] ne "NULL"} {
    continue
  }
  if {[[[$iterm getInst] getMaster] isBlock]} {
    incr macro_pins
  }
  lassign [group_of [$iterm getNet]] group tree
  set latest {}
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
      continue
    }
    set latency [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
    if {![dict exists $latest $clock] || [dict get $latest $clock] < $latency} {
      dict set latest $clock $latency
    }
  }
  $paths finish
  dict for {clock latency} $latest {
    dict lappend arrivals [list $corner $clock all] $latency
    if {$group ne "none"} {
      dict lappend arrivals [list $corner $clock $group] $latency
      dict lappend arrivals [list $corner $clock $group $tree] $latency
    }
  }
}
puts "clock_report: register and SRAM clock pins counted, $macro_pins of them on SRAMs"

# Judge each domain and each group of it
set failures 0
set mode [regsub {^freesia_tm_} [file rootname [file tail $::env(CLOCK_REPORT_SDC)]] {}]
foreach key [lsort [dict keys $arrivals]] {
  lassign $key corner clock group tree
  if {$tree ne ""} {
    continue
  }
  set values [dict get $arrivals $key]
  set earliest [tcl::mathfunc::min {*}$values]
  set latest [tcl::mathfunc::max {*}$values]
  set skew [expr {$latest - $earliest}]
  set trees ""
  foreach part {core fabric} {
    if {[dict exists $arrivals [list $corner $clock $group $part]]} {
      set part_values [dict get $arrivals [list $corner $clock $group $part]]
      set part_earliest [tcl::mathfunc::min {*}$part_values]
      set part_latest [tcl::mathfunc::max {*}$part_values]
      append trees [format " %s %.3f-%.3f" $part $part_earliest $part_latest]
    }
  }
  set verdict PASS
  if {$skew > $skew_limit || $latest > $insertion_limit} {
    set verdict FAIL
    incr failures
  }
  set label [expr {$group eq "all" ? "domain" : "group $group"}]
  puts [format "clock_report: %s %s %-5s %-10s %-8s %6d pins, insertion %.3f-%.3f ns, skew %.3f ns%s" \
    $verdict $mode $corner $clock $label [llength $values] $earliest $latest $skew $trees]
}
if {[dict size $arrivals] == 0} {
  puts "clock_report: FAIL $mode no propagated clock reaches a register"
  incr failures
}
exit [expr {$failures > 0}]
