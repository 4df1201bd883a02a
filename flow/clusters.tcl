# Cell clusters by location

# Place a cell on the row site nearest a point
# FIRM, the default, keeps the legaliser off it. Cells that share a point are left PLACED, so that
# the legaliser can set them side by side.
proc place_on_row {inst x y {status FIRM}} {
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
  $inst setPlacementStatus $status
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
