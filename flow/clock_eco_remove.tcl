# Clock cells taken out before a repair round

# A round can undo an earlier round's clock balance. remove_buffers joins each cell's two nets, and
# the incremental global router stops on such a join (GRT-0703 on run 029's second round's tap
# cells), so the cells go before flow/eco.tcl starts that router, and their joined nets are handed
# to it once it runs (::clock_eco_rejoined). Each name or pattern must match at least one cell.
#   - CLOCK_ECO_REMOVE: glob patterns of clock buffers and delay cells to take out;
#   - CLOCK_ECO_FABRIC_REDO=1: the earlier rounds' fabric delay (clock_eco_fabric_*) goes too, and
#     flow/clock_eco.tcl pads the fabric again to the core's mean under the test clock, where the
#     core's test-clock path has moved.
source [file join $::env(FREESIA_FLOW) clock_procs.tcl]
source [file join $::env(FREESIA_FLOW) clusters.tcl]
set ::clock_eco_removed 0
set ::clock_eco_rejoined {}
set anchors {}
set patterns {}
if {[info exists ::env(CLOCK_ECO_REMOVE)]} {
  lappend patterns {*}$::env(CLOCK_ECO_REMOVE)
}
if {[info exists ::env(CLOCK_ECO_FABRIC_REDO)] && $::env(CLOCK_ECO_FABRIC_REDO)} {
  lappend patterns clock_eco_fabric_*
}
foreach pattern $patterns {
  set names [lsort [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match $pattern [$inst getName]] ? [$inst getName] : [continue]}
  }]]
  if {[llength $names] == 0} {
    error "clock_eco_remove: pattern $pattern matches no cell"
  }
  foreach name $names {
    set anchor [take_out_clock_cell $name]
    if {$anchor ne ""} {
      lappend anchors $anchor
    }
    incr ::clock_eco_removed
  }
  puts "clock_eco_remove: [llength $names] cells taken out as $pattern"
}
# Name the joined nets once every cell has gone, since a chain joins its nets one after another
# A load that was itself taken out later names no net; the chain's last cell names the joined one.
foreach anchor $anchors {
  lassign $anchor inst pin
  set found [[ord::get_db_block] findInst $inst]
  if {$found ne "NULL"} {
    dict set ::clock_eco_rejoined [[[$found findITerm $pin] getNet] getName] 1
  }
}
set ::clock_eco_rejoined [dict keys $::clock_eco_rejoined]
puts "clock_eco_remove: [llength $::clock_eco_rejoined] joined nets to be routed again"
