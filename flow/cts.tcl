# Clock tree construction

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate the clock wires on their layers
source [file join $::env(FREESIA_FLOW) clock_wires.tcl]

# Place a cell on the row site nearest a point
# FIRM keeps the legaliser off it.
proc place_on_row {inst x y} {
  set master [$inst getMaster]
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set distance [expr {abs([$box yMin] + [$master getHeight] / 2 - $y) + max([$box xMin] - $x, 0, $x - [$box xMax])}]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $row $distance]
    }
  }
  set row [lindex $best 0]
  set box [$row getBBox]
  set site [$row getSpacing]
  set left [expr {min(max($x - [$master getWidth] / 2, [$box xMin]), [$box xMax] - [$master getWidth])}]
  set left [expr {[$box xMin] + ($left - [$box xMin]) / $site * $site}]
  $inst setOrient [$row getOrient]
  $inst setLocation $left [$box yMin]
  $inst setPlacementStatus FIRM
}

# Measure the centre of a cell
proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find where a pin lies
# A macro's pin is taken at its own shapes, a cell's at the cell's centre.
proc pin_location {iterm} {
  if {[[$iterm getInst] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      return [list [expr {int($x)}] [expr {int($y)}]]
    }
  }
  return [centre_of [$iterm getInst]]
}

# Find the middle of a list of pins
proc middle_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [pin_location $iterm] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Split a list of pins into parts of at most a size and a span, by location
# Each cut runs across the longer side of the pins' box, so that every part stays compact.
proc split_by_location {iterms size {span 0}} {
  set points [lmap iterm $iterms {list $iterm {*}[pin_location $iterm]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $size && ($span == 0 || $width + $height <= $span)} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set parts [expr {max(2, ([llength $iterms] + $size - 1) / $size)}]
  set cut [expr {max(1, ($parts / 2) * [llength $iterms] / $parts)}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
    [split_by_location [lrange $sorted $cut end] $size $span]]
}

# List the input pins on a net
proc loads_of {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# Drive a set of pins from a new cell
# The cell sits at the pins' middle, its input joins the given net, and its output drives the pins.
proc drive_pins {master name pins net} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $output
  }
  [$cell findITerm [expr {[string match *gcp* [$master getName]] ? "CLK" : "A"}]] connect $net
  [$cell findITerm [expr {[string match *gcp* [$master getName]] ? "GCLK" : "X"}]] connect $output
  lassign [middle_of $pins] x y
  $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $cell setPlacementStatus PLACED
  return $cell
}

# Copy the synthesis clock gates over their registers
# Flat synthesis gives each enable one gate, with up to 111 registers spread over the die. Each copy
# takes at most CTS_GATE_LOADS registers within CTS_GATE_SPAN um and drives them without a buffer,
# which keeps the gated registers one cell from the tree like the others.
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set copies 0
set gates 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $gate_master} {
    continue
  }
  incr gates
  set parts [split_by_location [loads_of [[$inst findITerm GCLK] getNet]] $::env(CTS_GATE_LOADS) [expr {$::env(CTS_GATE_SPAN) * $dbu}]]
  lassign [middle_of [lindex $parts 0]] x y
  $inst setLocation [expr {$x - [$gate_master getWidth] / 2}] [expr {$y - [$gate_master getHeight] / 2}]
  set number 1
  foreach part [lrange $parts 1 end] {
    set copy [drive_pins $gate_master "[$inst getName]_copy$number" $part [[$inst findITerm CLK] getNet]]
    foreach pin {GATE SCE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    incr number
    incr copies
  }
}
puts "cts: $gates synthesis clock gates and $copies copies"

# Split the gate copies with the heaviest loads
# A copy drives up to four registers over up to 120 um. Where the registers' pins and 1.2 times the
# half perimeter of clock wire at 0.126 fF/um exceed CTS_GATE_LOAD_FF, half of the registers move
# to a new copy beside them. 28 fF gives the gate about 200 ps of slew at the slow corner and
# 130 ps at the typical one, against sign-off's 150 ps.
set slow_gates {}
foreach gate [$block getInsts] {
  if {[$gate getMaster] ne $gate_master} {
    continue
  }
  set loads [loads_of [[$gate findITerm GCLK] getNet]]
  set xs [list [lindex [centre_of $gate] 0]]
  set ys [list [lindex [centre_of $gate] 1]]
  foreach iterm $loads {
    lassign [pin_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set wire [expr {1.2 * ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {[llength $loads] > 1 && [llength $loads] * 2.94 + 0.126 * $wire > $::env(CTS_GATE_LOAD_FF)} {
    lappend slow_gates $gate
  }
}
set split 0
foreach gate $slow_gates {
  set loads [loads_of [[$gate findITerm GCLK] getNet]]
  set half [lindex [split_by_location $loads [expr {([llength $loads] + 1) / 2}]] end]
  set copy [drive_pins $gate_master "[$gate getName]_split" $half [[$gate findITerm CLK] getNet]]
  foreach pin {GATE SCE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  incr split
}
puts "cts: $split gate copies split for slew"

# Find the root muxes and the group gates
set muxes {}
foreach name {core fabric} {
  dict set muxes $name [$block findInst "u_test_ctrl.u_${name}_mux.u_mux"]
}
set group_gates {}
foreach inst [$block getInsts] {
  if {[regexp {^u_test_ctrl\.g_group\\?\[([0-3])\\?\]\.u_(core|fabric)_gate\.} [$inst getName] -> group domain]} {
    dict set group_gates $domain $group $inst
  }
}

# Spread the single-load buffers of a tree along their wire
# A cluster of one node gives a chain of buffers, each placed on its only load, so that the whole
# wire from the level above runs unbuffered: in runs/020 a chain of three in clk group 0 sat on a
# gate copy 1.76 mm from its driver, and that wire alone took 1.1 ns on the extracted parasitics.
# Each chain buffer moves to the middle of its driver and its load, repeatedly, so that the chain
# ends up evenly spaced along the way and repeats the wire. It acts only with CTS_SPREAD_CHAINS = 1:
# the trial of runs/020 has not been routed.
proc spread_chains {prefix} {
  if {![info exists ::env(CTS_SPREAD_CHAINS)] || !$::env(CTS_SPREAD_CHAINS)} {
    return
  }
  set block [ord::get_db_block]
  set chain {}
  foreach inst [$block getInsts] {
    if {![string match ${prefix}_level* [$inst getName]]} {
      continue
    }
    set loads [loads_of [[$inst findITerm X] getNet]]
    if {[llength $loads] != 1} {
      continue
    }
    set driver NULL
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "NULL"} {
      lappend chain [list $inst $driver [lindex $loads 0]]
    }
  }
  for {set round 0} {$round < 30} {incr round} {
    foreach link $chain {
      lassign $link inst driver load
      lassign [centre_of $driver] xd yd
      lassign [pin_location $load] xl yl
      set master [$inst getMaster]
      $inst setLocation [expr {($xd + $xl) / 2 - [$master getWidth] / 2}] [expr {($yd + $yl) / 2 - [$master getHeight] / 2}]
    }
  }
  if {[llength $chain] > 0} {
    puts "cts: $prefix tree has [llength $chain] single-load buffers, spread along their wires"
  }
}

# Build the tree below each group gate
# Registers go in clusters of CTS_LEAF_LOADS within CTS_LEAF_SPAN um, each behind a leaf buffer.
# Leaf buffers, gate copies and SRAM clock pins then go in clusters of at most eight by location,
# level by level. CTS_LEVEL_SPANS caps the span of the lower levels' clusters, since a count alone
# left clusters 2.5 mm across where the registers thin out. Above the capped levels a cluster holds
# at most CTS_TOP_LOADS nodes (eight where unset), until that many remain for the buffer beside
# the group gate: with eight, each level-4 buffer of runs/020 drove six or seven buffers up to
# 1.9 mm away, 1.0 to 1.4 pF of extracted load, and the farthest of them got its clock 1.1 ns after
# the wire's start. Every level of a group has the same number of cells.
proc build_tree {gate prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaf_master [[ord::get_db] findMaster $::env(CTS_LEAF_CELL)]
  set branch_master [[ord::get_db] findMaster $::env(CTS_BRANCH_CELL)]
  set gate_net [[$gate findITerm GCLK] getNet]
  set registers {}
  set nodes {}
  foreach iterm [loads_of $gate_net] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match *gcp* [$master getName]]} {
      lappend nodes $iterm
    } else {
      lappend registers $iterm
    }
  }
  if {[llength $registers] + [llength $nodes] == 0} {
    return 0
  }
  set count 0
  foreach part [split_by_location $registers $::env(CTS_LEAF_LOADS) [expr {$::env(CTS_LEAF_SPAN) * $dbu}]] {
    set leaf [drive_pins $leaf_master ${prefix}_leaf$count $part $gate_net]
    lappend nodes [$leaf findITerm A]
    incr count
  }
  set top_loads [expr {[info exists ::env(CTS_TOP_LOADS)] ? $::env(CTS_TOP_LOADS) : 8}]
  set level 1
  while {[llength $nodes] > $top_loads} {
    set next {}
    set number 0
    set capped [expr {$level <= [llength $::env(CTS_LEVEL_SPANS)]}]
    set span [expr {$capped ? [lindex $::env(CTS_LEVEL_SPANS) [expr {$level - 1}]] * $dbu : 0}]
    foreach part [split_by_location $nodes [expr {$capped ? 8 : $top_loads}] $span] {
      set branch [drive_pins $branch_master ${prefix}_level${level}_$number $part $gate_net]
      lappend next [$branch findITerm A]
      incr number
    }
    set nodes $next
    incr level
  }
  set root [drive_pins $branch_master ${prefix}_root $nodes $gate_net]
  spread_chains $prefix
  lassign [centre_of $root] x y
  $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] [expr {$y + [[$gate getMaster] getHeight] / 2}]
  $gate setPlacementStatus PLACED
  puts [format "cts: %s tree of %d leaf clusters and %d levels, gate at (%.1f, %.1f um)" $prefix $count $level \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  return 1
}
foreach domain {core fabric} {
  dict for {group gate} [dict get $group_gates $domain] {
    build_tree $gate ${domain}_group$group
  }
}

# Place the fabric mux beside its clock pin
set pin_box [[$block findBTerm hclk] getBBox]
place_on_row [dict get $muxes fabric] [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

# Place the core mux amid its group gates
set xs {}
set ys {}
dict for {group gate} [dict get $group_gates core] {
  lassign [centre_of $gate] x y
  lappend xs $x
  lappend ys $y
}
set core_mux [dict get $muxes core]
place_on_row $core_mux [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
  [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
foreach name {core fabric} {
  puts [format "cts: %s mux placed at (%.1f, %.1f um)" $name {*}[lmap value [[dict get $muxes $name] getLocation] {expr {$value / double($dbu)}}]]
}

# Measure a cell's place in microns
proc microns {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [centre_of $inst] {expr {$value / double($dbu)}}]
}

# Repeat the clock pins' wires to the core mux
# The core mux sits amid the group gates, 0.9 mm from clk and 3.3 mm from test_clk. A buffer
# beside each pin and repeaters every CTS_TRUNK_SPACING along the way keep the slew low.
lassign [microns $core_mux] mux_x mux_y
foreach {port input} {clk A0 test_clk A1} {
  set pin_box [[$block findBTerm $port] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set length [expr {abs($mux_x - $pin_x) + abs($mux_y - $pin_y)}]
  set repeats [expr {int($length / $::env(CTS_TRUNK_SPACING))}]
  set load [get_pins u_test_ctrl.u_core_mux.u_mux/$input]
  for {set count $repeats} {$count >= 0} {incr count -1} {
    set fraction [expr {double($count) / ($repeats + 1)}]
    set x [expr {$pin_x + $fraction * ($mux_x - $pin_x)}]
    set y [expr {$pin_y + $fraction * ($mux_y - $pin_y)}]
    set repeater [insert_buffer -load_pins $load -buffer_cell $::env(CTS_BRANCH_CELL) -location [list $x $y] \
      -buffer_name ${port}_repeater -net_name ${port}_repeater_net]
    set load [get_pins [get_full_name $repeater]/A]
  }
  puts [format "cts: %s repeated to the core mux over %.0f um by %d buffers" $port $length [expr {$repeats + 1}]]
}

# Drive the test clock's other loads from a buffer beside its pin
# The fabric mux and the phase counter lie up to 1 mm from the pin, and on the pin's own net their
# wire would slow the core path.
set others [lmap iterm [loads_of [[$block findBTerm test_clk] getNet]] {
  expr {[string match test_clk_repeater* [[$iterm getInst] getName]] ? [continue] : [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]}
}]
set pin_box [[$block findBTerm test_clk] getBBox]
insert_buffer -load_pins $others -buffer_cell $::env(CTS_BRANCH_CELL) \
  -location [list [expr {[$pin_box xMax] / double($dbu)}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]] \
  -buffer_name test_clk_west -net_name test_clk_west

# Build the core trunk to the group gates
# The trunk is an H: a root buffer at the mux drives one tap between groups 0 and 1 and one between
# groups 2 and 3, and each tap drives its two gates, so that every gate sees the same wire and
# cells. The reset synchroniser stays on the root buffer's net.
set trunk_cell $::env(CTS_BRANCH_CELL)
set root_net [[$core_mux findITerm X] getNet]
insert_buffer -net [get_nets [$root_net getName]] -buffer_cell $trunk_cell -location [list $mux_x $mux_y] \
  -buffer_name core_trunk_root -net_name core_trunk_input
foreach {side first second} {west 0 1 east 2 3} {
  set gate_a [dict get $group_gates core $first]
  set gate_b [dict get $group_gates core $second]
  lassign [microns $gate_a] xa ya
  lassign [microns $gate_b] xb yb
  set tap_x [expr {($xa + $xb) / 2}]
  set tap_y [expr {($ya + $yb) / 2}]
  set tap [insert_buffer -load_pins [list [get_pins [$gate_a getName]/CLK] [get_pins [$gate_b getName]/CLK]] \
    -buffer_cell $trunk_cell -location [list $tap_x $tap_y] -buffer_name core_trunk_$side -net_name core_trunk_$side]
  set arm [expr {abs($tap_x - $mux_x) + abs($tap_y - $mux_y)}]
  set repeats [expr {int($arm / $::env(CTS_TRUNK_SPACING))}]
  set load [get_pins [get_full_name $tap]/A]
  for {set count $repeats} {$count >= 1} {incr count -1} {
    set fraction [expr {double($count) / ($repeats + 1)}]
    set x [expr {$mux_x + $fraction * ($tap_x - $mux_x)}]
    set y [expr {$mux_y + $fraction * ($tap_y - $mux_y)}]
    set repeater [insert_buffer -load_pins $load -buffer_cell $trunk_cell -location [list $x $y] \
      -buffer_name core_trunk_${side}_repeater -net_name core_trunk_${side}_repeater]
    set load [get_pins [get_full_name $repeater]/A]
  }
  puts [format "cts: %s tap at (%.1f, %.1f um), arm %.0f um with %d repeaters" $side $tap_x $tap_y $arm $repeats]
}

# Give the registers on the core root net a buffer of their own
# The reset synchroniser's flops lie away from the trunk, and on the root buffer's net their wire
# slowed every group by 0.3 ns. The balance step after the tree brings them to the tree's latency.
set root_registers [lmap iterm [loads_of $root_net] {expr {[[[$iterm getInst] getMaster] isSequential] ? [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] : [continue]}}]
if {[llength $root_registers] > 0} {
  insert_buffer -load_pins $root_registers -buffer_cell $trunk_cell -location [list $mux_x $mux_y] \
    -buffer_name core_root_registers -net_name core_root_registers
}

# Drive the fabric gates from a buffer beside the fabric mux
set fabric_mux [dict get $muxes fabric]
lassign [microns $fabric_mux] x y
insert_buffer -net [get_nets [[[$fabric_mux findITerm X] getNet] getName]] -buffer_cell $trunk_cell -location [list $x $y] \
  -buffer_name fabric_trunk_root -net_name fabric_trunk_input

# Connect the new cells to the supplies
global_connect

# Buffer the enables and scan enables of the gate copies
# Each copy joins its original's enable and scan-enable nets, which then reach up to 40 gates.
# The clock nets built above are left alone by the repair.
estimate_parasitics -placement
repair_design_helper
