# Scan chain description

# Read the database
set root [file normalize [file join [file dirname [info script]] ..]]
set results [file join $root build flow results ihp-sg13g2 freesia_tm base]
set odb_file [file join $results 3_place.odb]
if {[info exists ::env(SCAN_ODB)]} {
  set odb_file $::env(SCAN_ODB)
}
set doc_file [file join $root build scan chains.rst]
if {[info exists ::env(SCAN_DOC)]} {
  set doc_file $::env(SCAN_DOC)
}
puts "scan_chains: database $odb_file"
read_db $odb_file
set block [ord::get_db_block]

# Find the cell that drives a net
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# List the input pins of a cell
proc input_pins {inst} {
  set inputs {}
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      lappend inputs $pin
    }
  }
  return $inputs
}

# Find the port behind a net, through buffers
# Answers are kept by net, because the scan enable and clock nets are shared by thousands of flops.
set port_of_net [dict create]
proc source_port {net} {
  if {[dict exists $::port_of_net $net]} {
    return [dict get $::port_of_net $net]
  }
  set port [find_port $net]
  dict set ::port_of_net $net $port
  return $port
}

proc find_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      return ""
    }
    set inputs [input_pins [$iterm getInst]]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Find the group gate that clocks a pin
set clock_of_net [dict create]
proc clock_of {iterm} {
  set net [$iterm getNet]
  if {![dict exists $::clock_of_net $net]} {
    dict set ::clock_of_net $net [find_clock $net]
  }
  return [dict get $::clock_of_net $net]
}

proc find_clock {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set output [driver $net]
    if {$output eq "NULL"} {
      return {none -1}
    }
    set inst [$output getInst]
    if {[regexp {^u_test_ctrl\.g_group\\?\[([0-3])\\?\]\.u_(core|fabric)_gate\.} [$inst getName] -> group domain]} {
      return [list $domain $group]
    }
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [input_pins $inst]
    if {[llength $inputs] != 1} {
      return {none -1}
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {none -1}
}

# Trace one chain back from its scan output
# Each element holds the cell's name, its kind, domain and group, and its scan-enable pin.
proc trace_chain {block chain} {
  set elements {}
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set seen [dict create]
  while {1} {
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      return [list $port [lreverse $elements]]
    }
    set output [driver $net]
    if {$output eq "NULL"} {
      return [list "" [lreverse $elements]]
    }
    set inst [$output getInst]
    if {[dict exists $seen $inst]} {
      return [list "loop" [lreverse $elements]]
    }
    dict set seen $inst 1
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      lappend elements [list [$inst getName] flop {*}[clock_of [$inst findITerm CLK]] [$inst findITerm SCE]]
      set net [[$inst findITerm SCD] getNet]
    } elseif {[string match sg13g2_dllrq* $master]} {
      lappend elements [list [$inst getName] lockup {*}[clock_of [$inst findITerm GATE_N]] NULL]
      set net [[$inst findITerm D] getNet]
    } else {

      # Pass logic on the way, leaving out the scan_mode side of the output gate
      set inputs {}
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [source_port [$pin getNet]] ne "scan_mode"} {
          lappend inputs $pin
        }
      }
      if {[llength $inputs] != 1} {
        return [list "" [lreverse $elements]]
      }
      set net [[lindex $inputs 0] getNet]
    }
    if {$net eq "NULL"} {
      return [list "" [lreverse $elements]]
    }
  }
}

# Record a miss
set misses 0
proc miss {text} {
  upvar #0 misses misses
  puts "scan_chains: MISS $text"
  incr misses
}

# Trace and check every chain
set chains {}
set group_counts {0 0 1 0 2 0 3 0}
set chained [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
  lassign [trace_chain $block $chain] port elements
  set flops {}
  foreach element $elements {
    if {[lindex $element 1] eq "flop"} {
      lappend flops $element
    }
  }
  set length [llength $flops]
  set lockups [expr {[llength $elements] - $length}]
  set groups [lsort -unique [lmap element $elements {lindex $element 3}]]
  puts [format "scan_chains: chain %2d  from %-12s group %-7s length %5d  lockups %d" $chain $port [join $groups ,] $length $lockups]
  if {$port ne "scan_in\[$chain\]"} {
    miss "chain $chain does not begin at scan_in\[$chain\]"
  }
  if {$length == 0} {
    miss "chain $chain holds no flops"
    lappend chains [dict create port $port group -1 length 0 lockups 0 elements {}]
    continue
  }
  if {[llength $groups] != 1 || $groups < 0} {
    miss "chain $chain spans groups $groups"
  } else {
    dict incr group_counts $groups $length
  }
  foreach element $flops {
    dict set chained [lindex $element 0] 1
  }

  # Check the ends
  set first [lindex $flops 0]
  set last [lindex $flops end]
  if {[lindex $first 2] ne "core" || [lindex $last 2] ne "core"} {
    miss "chain $chain begins on a [lindex $first 2] flop or ends on a [lindex $last 2] flop"
  }
  if {[regexp {\.first(\$|$)} [lindex $last 0]]} {
    miss "chain $chain ends on the synchroniser stage [lindex $last 0]"
  }

  # Check the domain changes
  # A latch must stand between two flops of different domains and close with the launching flop's clock.
  set previous ""
  set latch ""
  foreach element $elements {
    if {[lindex $element 1] eq "lockup"} {
      set latch $element
      continue
    }
    if {$previous ne "" && [lindex $previous 2] ne [lindex $element 2]} {
      if {$latch eq ""} {
        miss "chain $chain passes from [lindex $previous 0] to [lindex $element 0] without a lockup latch"
      } elseif {[lindex $latch 2] ne [lindex $previous 2]} {
        miss "lockup latch [lindex $latch 0] of chain $chain is not on the launching flop's clock"
      }
    } elseif {$latch ne ""} {
      miss "lockup latch [lindex $latch 0] of chain $chain stands where the domain does not change"
    }
    set previous $element
    set latch ""
  }

  # Check the scan enables
  set enables 0
  foreach element $flops {
    set net [[lindex $element 4] getNet]
    if {$net eq "NULL" || [source_port $net] ne "scan_en"} {
      incr enables
    }
  }
  if {$enables > 0} {
    miss "$enables flops of chain $chain have their scan enable off scan_en"
  }
  lappend chains [dict create port $port group [lindex $groups 0] length $length lockups $lockups elements $elements]
}

# Check lengths and group counts against the specification's 10%
set lengths [lmap chain $chains {dict get $chain length}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$shortest == 0 || $longest > 1.1 * $shortest} {
  miss "chain lengths $shortest to $longest differ by more than 10%"
}
set counts [dict values $group_counts]
set fewest [tcl::mathfunc::min {*}$counts]
set most [tcl::mathfunc::max {*}$counts]
if {$fewest == 0 || $most > 1.1 * $fewest} {
  miss "group flop counts [join $counts {, }] differ by more than 10%"
}

# Check that every scan flop is on a chain
set left_out 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    incr left_out
    if {$left_out <= 10} {
      miss "scan flop [$inst getName] is on no chain"
    }
  }
}
puts "scan_chains: lengths $shortest to $longest, group counts [join $counts {, }], $left_out scan flops on no chain"

# Write the description
file mkdir [file dirname $doc_file]
set doc [open $doc_file w]
puts $doc "Scan chains
===========

This description is generated by scripts/scan_chains.tcl from the database
[file tail $odb_file] ([file tail [file dirname $odb_file]]). Run the script again whenever the
database changes, because the chains follow the placement.

Freesia-TM has 16 scan chains in four shift groups of four chains. Every
chain lies in one group, begins and ends on a core-clock flop, and carries a
lockup latch wherever it passes between the core and the fabric clock. Chain
*i* runs from \`\`scan_in\[i\]\`\` to \`\`scan_out\[i\]\`\`, and its length is the
number of flops, since a lockup latch adds no shift.

Shift protocol
--------------

Hold \`\`scan_mode\`\` at 1 and \`\`scan_en\`\` at 1, keep \`\`rst_n\`\` and
\`\`hresetn\`\` high, and run \`\`test_clk\`\` at 40 MHz. The phase counter is
cleared while \`\`scan_mode\`\` is low, so count test-clock cycles from the
first rising edge after \`\`scan_mode\`\` rises. Group *g* is pulsed only in
cycles 4\\ *k* + *g*, so one shift of every chain takes four test-clock
cycles, and each group shifts at 10 MHz.

Set \`\`scan_in\[i\]\`\` before the rising edge that shifts its group, and read
\`\`scan_out\[i\]\`\` before the next one. A bit applied at shift *k* of a
chain of length *L* appears at \`\`scan_out\[i\]\`\` after shift *k* + *L* - 1.
For capture, drop \`\`scan_en\`\` to 0, and every group is pulsed together.

Chains
------

=====  ============  =============  =====  ======  ==============
Chain  Scan input    Scan output    Group  Length  Lockup latches
=====  ============  =============  =====  ======  =============="
for {set chain 0} {$chain < 16} {incr chain} {
  set entry [lindex $chains $chain]
  puts $doc [format "%-5d  %-12s  %-13s  %-5s  %-6d  %d" $chain "scan_in\[$chain\]" "scan_out\[$chain\]" [dict get $entry group] [dict get $entry length] [dict get $entry lockups]]
}
puts $doc "=====  ============  =============  =====  ======  =============="
puts $doc ""
puts $doc "Group flop counts are [join $counts {, }] for groups 0 to 3."

# List the cells of each chain
# The list runs from the scan input, so position 1 is the flop next to scan_in.
for {set chain 0} {$chain < 16} {incr chain} {
  set title "Chain $chain"
  puts $doc "\n$title\n[string repeat - [string length $title]]\n"
  puts $doc "Cells from \`\`scan_in\[$chain\]\`\` to \`\`scan_out\[$chain\]\`\`, in shift order.\n"
  puts $doc "::\n"
  set position 0
  foreach element [dict get [lindex $chains $chain] elements] {
    lassign $element name kind domain
    if {$kind eq "flop"} {
      incr position
      puts $doc [format "  %5d  %-6s  %s" $position $domain $name]
    } else {
      puts $doc [format "  %5s  %-6s  %s (lockup latch)" "" $domain $name]
    }
  }
}
close $doc
puts "scan_chains: wrote $doc_file"

# Conclude
if {$misses > 0} {
  puts "scan_chains: FAIL, $misses misses"
  exit 1
}
puts "scan_chains: PASS"
exit 0
