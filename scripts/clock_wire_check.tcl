# Clock wire estimate against extraction

# Read the settings
set root [file normalize [file join [file dirname [info script]] ..]]
set ::env(FREESIA_ROOT) $root
set sample 400
if {[info exists ::env(WIRE_SAMPLE)]} {
  set sample $::env(WIRE_SAMPLE)
}

# Run one session for each source of parasitics
if {![info exists ::env(WIRE_SOURCE)]} {
  puts "clock_wire_check: database $::env(WIRE_ODB)"
  puts "clock_wire_check: extraction $::env(WIRE_SPEF)"
  set figures {}
  foreach source {estimate spef} {
    set ::env(WIRE_SOURCE) $source
    if {[catch {exec openroad -exit -no_init -no_splash -threads 2 [info script] 2>@1} output]} {
      puts "clock_wire_check: ERROR in the $source session"
      puts $output
      exit 1
    }
    foreach line [split $output "\n"] {
      if {[regexp {^wire (\S+) (\S+) (\d+) (\S+) (\S+) (\S+) (\S+)$} $line -> net kind loads length capacitance delay stage]} {
        dict set figures $net $source [list $kind $loads $length $capacitance $delay $stage]
      }
    }
  }

  # Compare each kind of net
  set sums {}
  dict for {net sources} $figures {
    if {[dict size $sources] != 2} {
      continue
    }
    lassign [dict get $sources estimate] kind loads length estimated_capacitance estimated_delay estimated_stage
    lassign [dict get $sources spef] kind loads length extracted_capacitance extracted_delay extracted_stage
    foreach key [list $kind all] {
      dict incr counts $key
      foreach {name value} [list length $length estimated_capacitance $estimated_capacitance extracted_capacitance $extracted_capacitance \
          estimated_delay $estimated_delay extracted_delay $extracted_delay estimated_stage $estimated_stage extracted_stage $extracted_stage] {
        if {[dict exists $sums $key $name]} {
          set value [expr {[dict get $sums $key $name] + $value}]
        }
        dict set sums $key $name $value
      }
    }
  }
  puts "clock_wire_check: kind  nets  um/net  wire fF/um est/ext  wire delay ps est/ext  stage ps est/ext"
  dict for {key values} $sums {
    set count [dict get $counts $key]
    dict with values {
      set capacitance_ratio [expr {$extracted_capacitance / $estimated_capacitance}]
      set delay_ratio [expr {$extracted_delay / max(1e-3, $estimated_delay)}]
      set stage_ratio [expr {$extracted_stage / $estimated_stage}]
      puts [format "clock_wire_check: %-6s %5d %7.0f  %.4f %.4f (x%.2f)  %6.1f %6.1f (x%.2f)  %6.1f %6.1f (x%.2f)" \
        $key $count [expr {$length / $count}] \
        [expr {$estimated_capacitance / $length}] [expr {$extracted_capacitance / $length}] $capacitance_ratio \
        [expr {$estimated_delay / $count}] [expr {$extracted_delay / $count}] $delay_ratio \
        [expr {$estimated_stage / $count}] [expr {$extracted_stage / $count}] $stage_ratio]
    }
  }
  exit 0
}

# Load the slow corner
set srams {}
set stream [open [file join $root flow config.mk]]
foreach line [split [read $stream] "\n"] {
  regexp {^SRAMS\s*=\s*(.*)$} $line -> srams
}
close $stream
read_liberty [file join $::env(FLOW_HOME) platforms ihp-sg13g2 lib sg13g2_stdcell_slow_1p08V_125C.lib]
foreach sram $srams {
  read_liberty [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lib ${sram}_slow_1p08V_125C.lib]
}
read_db $::env(WIRE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the functional mode on the chosen parasitics
set ::clock_tree_built 1
read_sdc [file join $root constraints freesia_tm_func.sdc]
set_propagated_clock [all_clocks]
if {$::env(WIRE_SOURCE) eq "spef"} {
  read_spef $::env(WIRE_SPEF)
} else {
  source [file join $::env(FLOW_HOME) platforms ihp-sg13g2 setRC.tcl]
  source [file join $root flow clock_wires.tcl]
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# Find the timer's pin of a database pin
proc timer_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Find the latest rising clock arrival at a pin
proc arrival_at {pin} {
  set latest 0.0
  foreach vertex [sta::Pin_vertices $pin] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {\(clock prop\)} [$path tag]]} {
        set latest [expr {max($latest, [$path arrival])}]
      }
    }
    $paths finish
  }
  return $latest
}

# Read a net's wire capacitance in fF from the timer's net report
proc wire_capacitance {net} {
  with_output_to_variable report [list report_net -digits 6 $net]
  if {![regexp {Wire capacitance:\s*([0-9.]+)} $report -> value]} {
    return 0.0
  }
  return [expr {$value * $::capacitance_scale}]
}
set ::capacitance_scale [expr {[sta::unit_scale capacitance] / 1e-15}]

# Tell the upper tree nets by name
# The names must follow those that flow/cts.tcl gives its trunks, pin repeaters, group roots and
# arms, because flow/clock_ndr.tcl puts exactly these nets on the double-width rule.
proc upper_net {name} {
  return [regexp {_arm[0-9]+_net|_root_net$|^core_trunk|^fabric_trunk|^clk_repeater|^test_clk_repeater|^test_clk_west} $name]
}

# Pick the clock nets driven by a cell
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver ne "NULL" && [llength $loads] > 0} {
    lappend nets [list $net $driver $loads]
  }
}
set step [expr {$sample > 0 ? max(1, [llength $nets] / $sample) : 1}]
set chosen {}
for {set index 0} {$index < [llength $nets]} {incr index} {
  if {$index % $step == 0 || [upper_net [[lindex $nets $index 0] getName]]} {
    lappend chosen [lindex $nets $index]
  }
}

# Print each net's wire capacitance and its wire and stage delay to the latest load
foreach entry $chosen {
  lassign $entry net driver loads
  set driver_pin [timer_pin $driver]
  set input_arrival 1e9
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set input_arrival [expr {min($input_arrival, [arrival_at [timer_pin $iterm]])}]
    }
  }
  set output_arrival [arrival_at $driver_pin]
  set latest 0.0
  set kind tree
  foreach iterm $loads {
    set latest [expr {max($latest, [arrival_at [timer_pin $iterm]])}]
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] || [string match *gcp* [$master getName]]} {
      set kind leaf
    }
  }
  if {[upper_net [$net getName]]} {
    set kind upper
  }
  if {$output_arrival == 0.0 || $input_arrival == 1e9} {
    continue
  }
  set capacitance [wire_capacitance [$net getName]]
  set box_x {}
  set box_y {}
  foreach iterm [concat [list $driver] $loads] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend box_x $x
      lappend box_y $y
    }
  }
  set width [expr {[tcl::mathfunc::max {*}$box_x] - [tcl::mathfunc::min {*}$box_x]}]
  set height [expr {[tcl::mathfunc::max {*}$box_y] - [tcl::mathfunc::min {*}$box_y]}]
  set length [expr {($width + $height) / double($dbu) + 1.0}]
  puts [format "wire %s %s %d %.1f %.3f %.2f %.2f" [$net getName] $kind [llength $loads] $length $capacitance \
    [expr {($latest - $output_arrival) * 1e12}] [expr {($latest - $input_arrival) * 1e12}]]
}
