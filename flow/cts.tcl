# Clock tree construction

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate the clock wires on their layers
source [file join $::env(FREESIA_FLOW) clock_wires.tcl]

# Load the cluster procedures
source [file join $::env(FREESIA_FLOW) clusters.tcl]

# Join a gate copy's enables to its original's nets
# The scan-enable tree is kept from repair (flow/scan_enable.tcl), so its net is opened for the join.
proc join_enables {copy original} {
  foreach pin {GATE SCE} {
    set net [[$original findITerm $pin] getNet]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$copy findITerm $pin] connect $net
    $net setDoNotTouch $kept
  }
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
    join_enables $copy $inst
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
  join_enables $copy $gate
  incr split
}
puts "cts: $split gate copies split for slew"

# Keep the scan-enable tree within the fanout limit
# The copies joined the tree's nets beside their originals. A net over eight loads gives its
# farther half to a new buffer of its driver's kind, which then loads the net above.
set work [lmap net [$block getNets] {expr {[string match scan_enable_* [$net getName]] ? $net : [continue]}}]
set extra {}
while {[llength $work] > 0} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  set loads [loads_of $net]
  if {[llength $loads] <= 8} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  set master [$driver getMaster]
  set above [[$driver findITerm A] getNet]
  set half [lindex [split_by_location $loads [expr {([llength $loads] + 1) / 2}]] end]
  set name "scan_enable_extra_[llength $extra]"
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  foreach tree_net [list $net $above] {
    dict set kept $tree_net [$tree_net isDoNotTouch]
    $tree_net setDoNotTouch 0
  }
  foreach iterm $half {
    set inst [$iterm getInst]
    set inst_kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $output
    $inst setDoNotTouch $inst_kept
  }
  [$buffer findITerm X] connect $output
  [$buffer findITerm A] connect $above
  foreach tree_net [list $net $above] {
    $tree_net setDoNotTouch [dict get $kept $tree_net]
  }
  lassign [middle_of $half] x y
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  lappend extra $buffer
  lappend work $above
}

# Join the new buffers to the supplies, then keep them
# global_connect skips a cell that is kept.
global_connect
foreach buffer $extra {
  $buffer setDoNotTouch 1
  [[$buffer findITerm X] getNet] setDoNotTouch 1
}
puts "cts: [llength $extra] scan-enable buffers added for the gate copies"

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
# A tap with fewer levels than its domain's count gets a chain of buffers, each placed on its only
# load, so that the wire from the tap would run unbuffered to the chain's far end. In runs/020 such
# a chain of three sat on a gate copy 1.76 mm from its driver, and that wire alone took 1.1 ns on
# the extracted parasitics. Each chain buffer moves to the middle of its driver and its load,
# repeatedly, so that the chain ends up evenly spaced along the way and repeats the wire.
proc spread_chains {prefix} {
  set block [ord::get_db_block]
  set chain {}
  foreach inst [$block getInsts] {
    if {![string match ${prefix}_*_level* [$inst getName]]} {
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

# Measure the floorplan's bands and channels
# The SRAM strips block Metal1 to Metal4, so clock arms cross them only in the channels between
# banks and at the ends of the core. Taps sit in three rows: the north band, the centre channel and
# the south band, each at its middle.
set core [$block getCoreArea]
set halo [expr {round($::env(FLOOR_MACRO_HALO) * $dbu)}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set north_low [$core yMax]
set north_high [$core yMin]
set south_low [$core yMax]
set south_high [$core yMin]
set strip_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > $middle_y} {
    set north_low [expr {min($north_low, [$box yMin] - $halo)}]
    set north_high [expr {max($north_high, [$box yMax] + $halo)}]
    lappend strip_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
  } else {
    set south_low [expr {min($south_low, [$box yMin] - $halo)}]
    set south_high [expr {max($south_high, [$box yMax] + $halo)}]
  }
}
set ::tap_rows [dict create \
  north [expr {($north_high + [$core yMax]) / 2}] \
  centre [expr {($south_high + $north_low) / 2}] \
  south [expr {([$core yMin] + $south_low) / 2}]]
set ::channels {}
set edge [$core xMin]
foreach box [lsort -integer -index 0 $strip_boxes] {
  lassign $box low high
  if {$low > $edge} {
    lappend ::channels [expr {($edge + $low) / 2}]
  }
  set edge [expr {max($edge, $high)}]
}
if {$edge < [$core xMax]} {
  lappend ::channels [expr {($edge + [$core xMax]) / 2}]
}
puts [format "cts: tap rows at %s um, channels at %s um" \
  [lmap {row y} $::tap_rows {format "%s %.0f" $row [expr {$y / double($dbu)}]}] \
  [lmap x $::channels {format %.0f [expr {$x / double($dbu)}]}]]

# Trace an arm from the group root to a tap
# An arm runs along the centre channel, up or down a channel between banks, and along its tap's row.
proc arm_path {x0 y0 x1 y1} {
  if {abs($y1 - $y0) < 100000} {
    return [list $x0 $y0 $x1 $y1]
  }
  set best {}
  foreach x $::channels {
    set length [expr {abs($x - $x0) + abs($x1 - $x)}]
    if {$best eq {} || $length < [lindex $best 1]} {
      set best [list $x $length]
    }
  }
  set channel [lindex $best 0]
  return [list $x0 $y0 $channel $y0 $channel $y1 $x1 $y1]
}

# Measure a path's length
proc path_length {path} {
  set length 0
  for {set index 2} {$index < [llength $path]} {incr index 2} {
    lassign [lrange $path [expr {$index - 2}] [expr {$index + 1}]] x0 y0 x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

# Find the point at a distance along a path
proc point_along {path distance} {
  for {set index 2} {$index < [llength $path]} {incr index 2} {
    lassign [lrange $path [expr {$index - 2}] [expr {$index + 1}]] x0 y0 x1 y1
    set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $step || $index + 2 >= [llength $path]} {
      set fraction [expr {$step > 0 ? min(1.0, double($distance) / $step) : 0.0}]
      return [list [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]]
    }
    set distance [expr {$distance - $step}]
  }
  return [lrange $path end-1 end]
}

# Cluster the lower levels below each tap of a group
# Registers go in clusters of CTS_LEAF_LOADS within CTS_LEAF_SPAN um, each behind a leaf buffer.
# Leaf buffers, gate copies and SRAM clock pins then go to the nearest row, and each row is cut from
# west to east into columns of at most CTS_TAP_NODES nodes, four at most in the centre channel and
# two in each outer band, so that the root drives at most eight arms. Below each tap, nodes go in
# clusters of at most eight by location, with spans capped by CTS_LEVEL_SPANS, until at most eight
# remain. The result maps each tap to its level count and its top nodes.
proc cluster_group {gate prefix} {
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
    return {}
  }
  set count 0
  foreach part [split_by_location $registers $::env(CTS_LEAF_LOADS) [expr {$::env(CTS_LEAF_SPAN) * $dbu}]] {
    set leaf [drive_pins $leaf_master ${prefix}_leaf$count $part $gate_net]
    lappend nodes [$leaf findITerm A]
    incr count
  }
  set rows {}
  foreach iterm $nodes {
    lassign [pin_location $iterm] x y
    set row [lindex [lsort -real -index 1 [lmap {name row_y} $::tap_rows {list $name [expr {abs($y - $row_y)}]}]] 0 0]
    dict lappend rows $row [list $iterm $x]
  }
  set members {}
  dict for {row entries} $rows {
    set most [expr {$row eq "centre" ? 4 : 2}]
    set columns [expr {max(1, min($most, int(ceil(double([llength $entries]) / $::env(CTS_TAP_NODES)))))}]
    set sorted [lsort -integer -index 1 $entries]
    for {set column 0} {$column < $columns} {incr column} {
      set first [expr {$column * [llength $sorted] / $columns}]
      set last [expr {($column + 1) * [llength $sorted] / $columns - 1}]
      dict set members ${row}$column [lmap entry [lrange $sorted $first $last] {lindex $entry 0}]
    }
  }
  set taps {}
  dict for {tap tap_nodes} $members {
    set level 1
    while {[llength $tap_nodes] > 8} {
      set next {}
      set number 0
      set capped [expr {$level <= [llength $::env(CTS_LEVEL_SPANS)]}]
      set span [expr {$capped ? [lindex $::env(CTS_LEVEL_SPANS) [expr {$level - 1}]] * $dbu : 0}]
      foreach part [split_by_location $tap_nodes 8 $span] {
        set branch [drive_pins $branch_master ${prefix}_${tap}_level${level}_$number $part $gate_net]
        lappend next [$branch findITerm A]
        incr number
      }
      set tap_nodes $next
      incr level
    }
    dict set taps $tap [list $level $tap_nodes]
  }
  puts [format "cts: %s has %d leaf clusters and %d nodes below %d taps" $prefix $count [llength $nodes] [dict size $taps]]
  return $taps
}

# Build the upper levels of a group's tree
# Every tap gets the domain's level count, by buffers driving all of its top nodes where it has
# fewer. The tap buffer sits amid its top nodes. The group gate sits at its loads' middle on the
# centre row and drives a root buffer, which drives one arm driver for each tap beside it. Every arm
# has the domain's repeater count, spread evenly along its path, so that every register of a domain
# sees the same cells from its group gate down.
proc build_upper {gate prefix taps levels repeats} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set branch_master [[ord::get_db] findMaster $::env(CTS_BRANCH_CELL)]
  set gate_net [[$gate findITerm GCLK] getNet]
  set tap_pins {}
  dict for {tap entry} $taps {
    lassign $entry level tap_nodes
    while {$level < $levels} {
      set branch [drive_pins $branch_master ${prefix}_${tap}_level${level}_0 $tap_nodes $gate_net]
      set tap_nodes [list [$branch findITerm A]]
      incr level
    }
    set tap_cell [drive_pins $branch_master ${prefix}_${tap}_tap $tap_nodes $gate_net]
    lappend tap_pins [$tap_cell findITerm A]
  }
  lassign [middle_of $tap_pins] root_x root_y
  set root_y [dict get $::tap_rows centre]
  set root [odb::dbInst_create $block $branch_master ${prefix}_root]
  set root_net [odb::dbNet_create $block ${prefix}_root_net]
  $root_net setSigType CLOCK
  [$root findITerm X] connect $root_net
  [$root findITerm A] connect $gate_net
  place_on_row $root $root_x $root_y PLACED
  set longest 0
  foreach pin $tap_pins {
    set tap_cell [$pin getInst]
    set tap_name [string range [$tap_cell getName] [string length ${prefix}_] end-4]
    lassign [pin_location $pin] tap_x tap_y
    set path [arm_path $root_x $root_y $tap_x $tap_y]
    set length [path_length $path]
    set longest [expr {max($longest, $length)}]
    set driver [drive_pins $branch_master ${prefix}_${tap_name}_arm0 [list $pin] $root_net]
    place_on_row $driver $root_x $root_y PLACED
    for {set number $repeats} {$number >= 1} {incr number -1} {
      set load [lindex [loads_of [[$driver findITerm X] getNet]] 0]
      lassign [point_along $path [expr {$length * $number / ($repeats + 1)}]] x y
      set repeater [drive_pins $branch_master ${prefix}_${tap_name}_arm$number [list $load] [[$driver findITerm X] getNet]]
      place_on_row $repeater $x $y PLACED
    }
  }
  foreach iterm [loads_of $gate_net] {
    if {[$iterm getInst] ne $root} {
      error "cts: [[$iterm getInst] getName] left on the gate net of $prefix"
    }
  }
  $gate setLocation [expr {[lindex [centre_of $root] 0] - [[$gate getMaster] getWidth] / 2}] [expr {[lindex [centre_of $root] 1] + [[$gate getMaster] getHeight] / 2}]
  $gate setPlacementStatus PLACED
  puts [format "cts: %s root at (%.1f, %.1f um), %d taps, longest arm %.0f um" $prefix \
    [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}] [llength $tap_pins] [expr {$longest / double($dbu)}]]
}

# Build the tree below each group gate
# Arms are repeated every CTS_ARM_SPACING um. A sg13g2_buf_16 driving that length of double-width
# Metal4 or Metal5 and the next repeater takes about 0.23 ns at the slow corner; the derivation is
# in the clocking section of the specification.
foreach domain {core fabric} {
  set built {}
  set levels 1
  dict for {group gate} [dict get $group_gates $domain] {
    set taps [cluster_group $gate ${domain}_group$group]
    if {[dict size $taps] == 0} {
      continue
    }
    dict set built $group $taps
    dict for {tap entry} $taps {
      set levels [expr {max($levels, [lindex $entry 0])}]
    }
  }
  set repeats 0
  dict for {group taps} $built {
    set gate [dict get $group_gates $domain $group]
    set tap_points [lmap {tap entry} $taps {middle_of [lindex $entry 1]}]
    set root_x [expr {[::tcl::mathop::+ 0 {*}[lmap point $tap_points {lindex $point 0}]] / [llength $tap_points]}]
    foreach point $tap_points {
      lassign $point x y
      set length [path_length [arm_path $root_x [dict get $::tap_rows centre] $x $y]]
      set repeats [expr {max($repeats, int($length / ($::env(CTS_ARM_SPACING) * $dbu)))}]
    }
  }
  dict for {group taps} $built {
    build_upper [dict get $group_gates $domain $group] ${domain}_group$group $taps $levels $repeats
    spread_chains ${domain}_group$group
  }
  puts "cts: $domain trees have $levels levels below each tap and $repeats repeaters on each arm"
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
# beside each pin and repeaters every CTS_ARM_SPACING along the way keep the slew low.
lassign [microns $core_mux] mux_x mux_y
foreach {port input} {clk A0 test_clk A1} {
  set pin_box [[$block findBTerm $port] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set length [expr {abs($mux_x - $pin_x) + abs($mux_y - $pin_y)}]
  set repeats [expr {int($length / $::env(CTS_ARM_SPACING))}]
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
  set repeats [expr {int($arm / $::env(CTS_ARM_SPACING))}]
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
