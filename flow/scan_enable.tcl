# Scan enable tree

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Load the cluster procedures
source [file join $::env(FREESIA_FLOW) clusters.tcl]

# Add a buffer at a point with a new net on its output
proc add_buffer {master name x y} {
  upvar 1 block block tree_cells tree_cells tree_nets tree_nets
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  [$inst findITerm X] connect $net
  lappend tree_cells $inst
  lappend tree_nets $net
  return $inst
}

# Find the net that the scan enable pins share
# scan.tcl joined every scan flop and clock gate to the net behind the port's input buffer.
set net [[$block findBTerm scan_en] getNet]
set port_buffer {}
while {[llength [set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]] == 1} {
  set inst [[lindex $loads 0] getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    break
  }
  set port_buffer $inst
  set net [[$inst findITerm X] getNet]
}
if {$port_buffer eq {}} {
  error "scan_enable: scan_en has no input buffer"
}
puts "scan_enable: [llength $loads] pins on [$net getName]"

# Cluster the pins level by level
# Every buffer drives at most eight loads, the limit of the kit's Liberty. A level's parts may span
# twice as far as the level below, so that the upper levels close over the die.
set tree_cells {}
set tree_nets {}
set leaf [$db findMaster sg13g2_buf_4]
set branch [$db findMaster sg13g2_buf_8]
set nodes $loads
set span [expr {round(150 * $dbu)}]
set level 0
while {[llength $nodes] > 8} {
  set parts [split_by_location $nodes 8 $span]
  set next {}
  set index 0
  foreach part $parts {
    if {[llength $part] == 1} {
      lappend next [lindex $part 0]
      continue
    }
    lassign [middle_of $part] x y
    set buffer [add_buffer [expr {$level == 0 ? $leaf : $branch}] "scan_enable_level${level}_$index" $x $y]
    foreach iterm $part {
      $iterm disconnect
      $iterm connect [[$buffer findITerm X] getNet]
    }
    lappend next [$buffer findITerm A]
    incr index
  }
  puts "scan_enable: level $level, [llength $nodes] loads in [llength $parts] parts of at most [expr {$span / $dbu}] um"
  set nodes $next
  set span [expr {2 * $span}]
  incr level
}

# Drive the top level from a strong buffer beside the port buffer
lassign [centre_of $port_buffer] x y
set root [add_buffer [$db findMaster sg13g2_buf_16] scan_enable_root $x $y]
foreach iterm $nodes {
  $iterm disconnect
  $iterm connect [[$root findITerm X] getNet]
}
[$root findITerm A] connect $net

# Repeat the long wires
# A load more than the reach from its driver gets a buffer half way, until every wire is short.
# Long single wires also break the antenna rule, which the router's repair would only patch.
set reach [expr {round(500 * $dbu)}]
set repeaters 0
set work $tree_nets
while {[llength $work] > 0} {
  set tree_net [lindex $work 0]
  set work [lrange $work 1 end]
  lassign [centre_of [[$tree_net getFirstOutput] getInst]] driver_x driver_y
  set added 0
  foreach iterm [$tree_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [centre_of [$iterm getInst]] load_x load_y
    if {abs($load_x - $driver_x) + abs($load_y - $driver_y) <= $reach} {
      continue
    }
    set repeater [add_buffer $branch "scan_enable_repeater_$repeaters" [expr {($load_x + $driver_x) / 2}] [expr {($load_y + $driver_y) / 2}]]
    $iterm disconnect
    $iterm connect [[$repeater findITerm X] getNet]
    [$repeater findITerm A] connect $tree_net
    lappend work [[$repeater findITerm X] getNet]
    incr repeaters
    incr added
  }
  if {$added > 0} {
    lappend work $tree_net
  }
}

# Keep the flow's repairs off the tree
# repair_design would otherwise buffer it again by its own rules. The supplies are joined first,
# because global_connect skips a cell that is kept.
global_connect
foreach inst $tree_cells {
  $inst setDoNotTouch 1
}
foreach tree_net $tree_nets {
  $tree_net setDoNotTouch 1
}
puts "scan_enable: [llength $tree_cells] buffers on $level levels and $repeaters repeaters, kept from repair"
