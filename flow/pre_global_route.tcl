# Global routing set-up

# Apply the routing resources again
# The flow reads them once, at the floorplan, and keeps them in the database, so a change
# would otherwise need the whole flow to run again.
source [file join $::env(FREESIA_FLOW) fastroute.tcl]

# Clear the clock nets' rules
# The tree builder gives its clock nets double spacing, which the congested router drops again one
# net at a time in its overflow iterations. The tree was sized for single-width wires.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "pre_global_route: non-default rule taken off $cleared nets"

# Free the scan-enable tree for the router's repairs
# It was kept from the placement and tree stages' repairs (flow/scan_enable.tcl), but a diode of the
# antenna repair must be able to join its nets, and a kept net refuses the connection (ODB-0373).
set freed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    incr freed
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_enable_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
puts "pre_global_route: $freed scan-enable nets freed for repair"

# Widen the upper clock nets
source [file join $::env(FREESIA_FLOW) clock_ndr.tcl]

# Give no instance a net's name
# The written Verilog declares both in one module, and a reader refuses the second.
set renamed 0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    set new "${name}_cell"
    while {[$block findInst $new] ne "NULL" || [$block findNet $new] ne "NULL"} {
      append new _
    }
    $inst rename $new
    incr renamed
  }
}
puts "pre_global_route: $renamed instances renamed apart from nets"

# Repair in every mode
# The stage calls these two helpers for its repair after global routing. flow/repair_modes.tcl
# repairs slew, capacitance and fanout and then setup and hold, in every mode at both corners.
if {$::env(REPAIR_ALL_MODES)} {
  proc ::repair_design_helper {} {
    puts "pre_global_route: design repair is left to flow/repair_modes.tcl"
  }
  proc ::repair_timing_helper {args} {
    source [file join $::env(FREESIA_FLOW) repair_modes.tcl]
  }
}
