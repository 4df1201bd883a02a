# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Load the cluster procedures
source [file join $::env(FREESIA_FLOW) clusters.tcl]

# List the input pins on a net
proc loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# Follow a port's input buffers to the net that the logic reads
proc port_net {block name} {
  set net [[$block findBTerm $name] getNet]
  while {[llength [loads $net]] == 1} {
    set iterm [lindex [loads $net] 0]
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm X] getNet]
  }
  return $net
}

# Give a cell's output pin a net
proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Move a pin to another net
proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Measure the centre of a cell
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the group clock gates
# The test control holds a core and a fabric gate for each of the four groups.
set group_gates {}
foreach inst [$block getInsts] {
  if {[regexp {^u_test_ctrl\.g_group\\?\[([0-3])\\?\]\.u_(core|fabric)_gate\.} [$inst getName] -> group domain]} {
    dict set group_gates $domain $group $inst
  }
}
foreach group {0 1 2 3} {
  if {![dict exists $group_gates core $group]} {
    error "scan: the core clock gate of group $group is missing"
  }
}

# Collect the flops below each group gate
# A unit is a lone flop, or a clock gate from synthesis with a part of its flops. Flat synthesis
# gives each enable one gate, with up to 111 flops spread over the die, and a whole gate in one
# group stretched the groups' trees over 2.5 to 3.9 mm (runs/020). Each gate is therefore copied
# over its flops first, CTS_GATE_LOADS flops within CTS_GATE_SPAN um a copy, so that every group
# holds one stretch of the die. Each unit keeps its domain, its flops and the pin to move.
set units {}
set reached {}
set lone 0
set gated 0
set copies 0
dict for {domain gates} $group_gates {
  dict for {group gate} $gates {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      if {[string match sg13g2_sdf* $master]} {
        lappend units [dict create domain $domain flops [list $inst] pin $iterm]
        lappend reached $inst
        incr lone
      } elseif {[string match sg13g2_slgcp_* $master]} {
        set parts [split_by_location [loads [[$inst findITerm GCLK] getNet]] $::env(CTS_GATE_LOADS) [expr {$::env(CTS_GATE_SPAN) * $dbu}]]
        lassign [middle_of [lindex $parts 0]] x y
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
        set number 1
        foreach part $parts {
          set gate $inst
          if {$number > 1} {
            set gate [drive_pins [$inst getMaster] "[$inst getName]_part$number" $part [[$inst findITerm CLK] getNet]]
            foreach pin {GATE SCE} {
              [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            incr copies
          }
          set flops {}
          foreach load $part {
            if {![string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} {
              error "scan: [[$load getInst] getName] below clock gate [$inst getName] is not a scan flop"
            }
            lappend flops [$load getInst]
          }
          lappend units [dict create domain $domain flops $flops pin [$gate findITerm CLK] gate $gate]
          lappend reached {*}$flops
          incr number
        }
        incr gated
      } elseif {[string match sg13g2_*df* $master]} {
        error "scan: [$inst getName] is a $master, not a scan flop"
      }
    }
  }
}
puts "scan: [llength $reached] flops in $lone lone flops and $gated clock gates, with $copies gate copies"

# Keep the test control and reset synchronisers out
# The phase counter runs on test_clk and the reset synchronisers on the root clocks.
# They go back to plain flops, so that no scan pin of theirs is left open.
set roots [list [port_net $block test_clk]]
foreach domain [dict keys $group_gates] {
  lappend roots [[[dict get $group_gates $domain 0] findITerm CLK] getNet]
}
set in_chain [dict create]
foreach inst $reached {
  dict set in_chain $inst 1
}
set kept_out {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_sdf* $master] || [dict exists $in_chain $inst]} {
    continue
  }
  if {[[$inst findITerm CLK] getNet] ni $roots} {
    error "scan: [$inst getName] is clocked neither by a group gate nor by a root clock"
  }
  lappend kept_out $inst
}
foreach inst $kept_out {
  set name [$inst getName]
  set plain [$db findMaster [string map {sg13g2_sdf sg13g2_df} [[$inst getMaster] getName]]]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach pin {D CLK RESET_B Q} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $plain $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  puts "scan: $name stays out of the chains"
}

# Place each unit at the centre of its flops
set total 0
for {set index 0} {$index < [llength $units]} {incr index} {
  set unit [lindex $units $index]
  set x 0
  set y 0
  foreach inst [dict get $unit flops] {
    lassign [centre $inst] flop_x flop_y
    set x [expr {$x + $flop_x}]
    set y [expr {$y + $flop_y}]
  }
  set count [llength [dict get $unit flops]]
  dict set unit x [expr {$x / $count}]
  dict set unit y [expr {$y / $count}]
  lset units $index $unit
  incr total $count
}

# Split the units into four groups from west to east
# A unit goes to the group in which its middle flop falls, so group counts differ by at most a unit.
set before 0
set group_flops {0 {} 1 {} 2 {} 3 {}}
foreach entry [lsort -integer -index 0 [lmap unit $units {list [dict get $unit x] $unit}]] {
  set unit [lindex $entry 1]
  set count [llength [dict get $unit flops]]
  set group [expr {min(3, int(4.0 * ($before + $count / 2.0) / $total))}]
  incr before $count
  set domain [dict get $unit domain]
  if {![dict exists $group_gates $domain $group]} {
    error "scan: group $group holds $domain flops but has no $domain clock gate"
  }
  set target [[[dict get $group_gates $domain $group] findITerm GCLK] getNet]
  reconnect [dict get $unit pin] $target
  foreach inst [dict get $unit flops] {
    dict lappend group_flops $group [list $inst $domain {*}[centre $inst]]
  }
}

# Move the SRAM clocks to the core gate of the group they lie in
# The SRAMs are disabled in the test modes, so only the clock trees see this.
set group_middle {}
foreach group {0 1 2 3} {
  set xs [lmap flop [dict get $group_flops $group] {lindex $flop 2}]
  dict set group_middle $group [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
}
foreach group {0 1 2 3} {
  foreach iterm [loads [[[dict get $group_gates core $group] findITerm GCLK] getNet]] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set x [lindex [centre [$iterm getInst]] 0]
    set nearest [lindex [lsort -integer -index 1 [lmap {target middle} $group_middle {list $target [expr {abs($middle - $x)}]}]] 0 0]
    reconnect $iterm [[[dict get $group_gates core $nearest] findITerm GCLK] getNet]
  }
}

# Move each group gate beside the middle of its loads
# Placement put the gates beside the flops that the RTL gave them. The gate goes to the load nearest
# the centre of its new loads, so that it stays on placeable ground and its tree starts inside its group.
dict for {domain gates} $group_gates {
  dict for {group gate} $gates {
    set sinks [loads [[$gate findITerm GCLK] getNet]]
    if {[llength $sinks] == 0} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach iterm $sinks {
      lassign [centre [$iterm getInst]] sink_x sink_y
      set x [expr {$x + $sink_x / [llength $sinks]}]
      set y [expr {$y + $sink_y / [llength $sinks]}]
    }
    set nearest [lindex $sinks 0]
    set best Inf
    foreach iterm $sinks {
      lassign [centre [$iterm getInst]] sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$distance < $best && ![[[$iterm getInst] getMaster] isBlock]} {
        set best $distance
        set nearest $iterm
      }
    }
    $gate setLocation {*}[[$nearest getInst] getLocation]
    puts "scan: group $group $domain gate placed at [lmap value [[$nearest getInst] getLocation] {expr {$value / 1000.0}}] um, [llength $sinks] loads"
  }
}

# Join the test enable of every synthesis clock gate to scan_en
# Synthesis ties it low, so a tie cell left without loads goes.
set scan_enable [port_net $block scan_en]
foreach unit $units {
  if {![dict exists $unit gate]} {
    continue
  }
  set pin [[dict get $unit gate] findITerm SCE]
  set old [$pin getNet]
  reconnect $pin $scan_enable
  if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
    set tie [[lindex [$old getITerms] 0] getInst]
    if {[string match sg13g2_tielo* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
}

# Order one chain's flops along rows
# Rows run east-west and alternate in direction. An even row count brings the chain back to the west edge, where the scan ports are.
proc serpentine {flops} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set ys [lmap flop $flops {lindex $flop 3}]
  set xs [lmap flop $flops {lindex $flop 2}]
  set low [tcl::mathfunc::min {*}$ys]
  set span [expr {max(1, [tcl::mathfunc::max {*}$ys] - $low + 1)}]
  set area [expr {double($span) * max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {sqrt(3.0 * $area / [llength $flops])}]
  set rows [expr {max(2, 2 * round($span / (2.0 * $height)))}]
  set keyed {}
  foreach flop $flops {
    set row [expr {min($rows - 1, int(double([lindex $flop 3] - $low) * $rows / $span))}]
    set x [lindex $flop 2]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Tell a synchroniser's first stage by its register name
proc first_stage {inst} {
  return [regexp {\.first(\$|$)} [$inst getName]]
}

# Form four chains in each group
# Each group's flops are cut into four bands from south to north with equal counts.
# Fabric flops of a chain are kept together and put in where the core order passes nearest to them,
# so that the chain changes domain twice at most and begins and ends in the core.
set chains {}
foreach group {0 1 2 3} {
  set flops [lsort -integer -index 3 [dict get $group_flops $group]]
  set count [llength $flops]
  foreach band {0 1 2 3} {
    set first [expr {$band * $count / 4}]
    set last [expr {($band + 1) * $count / 4 - 1}]
    set core_flops {}
    set fabric_flops {}
    foreach flop [lrange $flops $first $last] {
      if {[lindex $flop 1] eq "core"} {
        lappend core_flops $flop
      } else {
        lappend fabric_flops $flop
      }
    }
    if {[llength $core_flops] < 2} {
      error "scan: chain [expr {4 * $group + $band}] has fewer than two core flops"
    }
    set order [serpentine $core_flops]

    # Keep the end off a synchroniser's first stage
    # The fabric run goes in before the last core flop, so the end stays where this puts it.
    set tail [expr {[llength $order] - 1}]
    for {set position $tail} {[first_stage [lindex $order $position 0]]} {incr position -1} {}
    if {$position != $tail} {
      set order [linsert [lreplace $order $position $position] end [lindex $order $position]]
    }

    if {[llength $fabric_flops] > 0} {
      set fabric_order [serpentine $fabric_flops]

      # Keep a synchroniser's first stage off the end of the fabric run
      # The flop before a change of domain drives the lockup latch's data pin, which is no scan pin,
      # so a first stage there would feed a second load beside its second stage.
      set tail [expr {[llength $fabric_order] - 1}]
      for {set position $tail} {$position >= 0 && [first_stage [lindex $fabric_order $position 0]]} {incr position -1} {}
      if {$position < 0} {
        error "scan: chain [expr {4 * $group + $band}] has only synchroniser first stages in the fabric domain"
      }
      if {$position != $tail} {
        set fabric_order [linsert [lreplace $fabric_order $position $position] end [lindex $fabric_order $position]]
      }

      # Join the fabric run after the nearest core flop that is no first stage
      lassign [lrange [lindex $fabric_order 0] 2 3] x y
      set nearest 0
      set best Inf
      for {set position 1} {$position < [llength $order]} {incr position} {
        if {[first_stage [lindex $order [expr {$position - 1}] 0]]} {
          continue
        }
        lassign [lrange [lindex $order $position] 2 3] core_x core_y
        set distance [expr {abs($core_x - $x) + abs($core_y - $y)}]
        if {$distance < $best} {
          set best $distance
          set nearest $position
        }
      }
      if {$nearest == 0} {
        error "scan: chain [expr {4 * $group + $band}] has no core flop to join its fabric run after"
      }
      set order [linsert $order $nearest {*}$fabric_order]
    }

    lappend chains [lmap flop $order {lrange $flop 0 1}]
  }
}

# Stitch each chain
# scan_in feeds the first flop, and the last flop's Q takes the place of scan_in at the scan_out gate.
# A lockup latch on the launching flop's clock sits at every change of domain.
set latch [$db findMaster sg13g2_dllrq_1]
set tie [$db findMaster sg13g2_tiehi]
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set input [port_net $block "scan_in\[$chain\]"]
  set loads [loads $input]
  if {[llength $loads] != 1} {
    error "scan: scan_in\[$chain\] should reach one gate, not [llength $loads]"
  }
  set output_pin [lindex $loads 0]
  set previous_net $input
  set previous_domain core
  set previous_clock NULL
  set lockups 0
  set position 0
  foreach flop [lindex $chains $chain] {
    lassign $flop inst domain
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
      error "scan: [$inst getName] is stitched already"
    }

    # Hold the data across a change of domain
    if {$domain ne $previous_domain} {
      set name "scan_chain_${chain}_lockup_$lockups"
      set lockup [odb::dbInst_create $block $latch $name]
      set high [odb::dbInst_create $block $tie "${name}_tie"]
      lassign [$inst getLocation] x y
      $lockup setLocation $x $y
      $lockup setPlacementStatus PLACED
      $high setLocation $x $y
      $high setPlacementStatus PLACED
      [$lockup findITerm D] connect $previous_net
      [$lockup findITerm GATE_N] connect $previous_clock
      [$lockup findITerm RESET_B] connect [output_net $block [$high findITerm L_HI] "${name}_reset"]
      set previous_net [output_net $block [$lockup findITerm Q] "${name}_out"]
      incr lockups
    }

    [$inst findITerm SCD] connect $previous_net
    [$inst findITerm SCE] connect $scan_enable
    set previous_net [output_net $block [$inst findITerm Q] "scan_chain_${chain}_link_$position"]
    incr position
    set previous_domain $domain
    set previous_clock [[$inst findITerm CLK] getNet]
  }
  reconnect $output_pin $previous_net
  set length [llength [lindex $chains $chain]]
  lappend lengths $length
  puts [format "scan: chain %2d  group %d  length %5d  lockups %d" $chain [expr {$chain / 4}] $length $lockups]
}

# Check the lengths and group counts
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > 1.1 * $shortest} {
  error "scan: chain lengths $shortest to $longest differ by more than 10%"
}
set counts [lmap group {0 1 2 3} {llength [dict get $group_flops $group]}]
if {[tcl::mathfunc::max {*}$counts] > 1.1 * [tcl::mathfunc::min {*}$counts]} {
  error "scan: group flop counts $counts differ by more than 10%"
}
puts "scan: 16 chains of $shortest to $longest flops, groups of [join $counts {, }] flops"

# Connect the supplies of the new cells
global_connect
