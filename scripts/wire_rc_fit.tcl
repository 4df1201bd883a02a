# Placement wire estimate against sign-off's extraction
#
# Reads a routed database and sign-off's SPEF of it at one corner, and compares each signal net's
# wire capacitance in the extraction with the placement estimate of the platform's set_wire_rc
# -signal values (or the global-route estimate). It prints the ratio of the sums, the median ratio by size of estimate, and the
# signal capacitance per um that would make the sums equal, which flow/eco_wire_rc.tcl takes.
# Clock nets, supply nets and nets without a wire in either view are left out.
#
#   WIRE_FIT_ODB   routed database (6_final.odb)
#   WIRE_FIT_SPEF  sign-off's SPEF of that database at the slow corner
#   WIRE_FIT_OUT   optional: a TSV with one line per net (name, pins, estimate, extraction, in fF)
#   WIRE_FIT_ESTIMATE  placement (default) or global_routing; the second needs a database with
#                  global routes (5_1_grt.odb), and compares the layer values of set_layer_rc

foreach name {WIRE_FIT_ODB WIRE_FIT_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "wire_rc_fit: FAIL, $name is unset or names no file"
    exit 1
  }
}

# Read the slow corner's cells, the database and the platform's wire values
read_liberty [file join $::env(FLOW_HOME) platforms ihp-sg13g2 lib sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist} {
  read_liberty [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lib ${macro}_slow_1p08V_125C.lib]
}
read_db $::env(WIRE_FIT_ODB)
source [file join $::env(FLOW_HOME) platforms ihp-sg13g2 setRC.tcl]
set base_cap 1.73072E-04

# Choose the signal nets
set block [ord::get_db_block]
set nets {}
foreach db_net [$block getNets] {
  if {[$db_net isSpecial] || [$db_net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  if {[llength [$db_net getITerms]] + [llength [$db_net getBTerms]] < 2} {
    continue
  }
  set net [get_nets -quiet [$db_net getName]]
  if {$net eq ""} {
    continue
  }
  lappend nets [list [$db_net getName] [expr {[llength [$db_net getITerms]] + [llength [$db_net getBTerms]]}] $net]
}
if {[llength $nets] == 0} {
  puts "wire_rc_fit: FAIL, no signal net found"
  exit 1
}
set scene [sta::cmd_scene]

# Read the extraction, then the estimate, of each net
read_spef $::env(WIRE_FIT_SPEF)
set extracted {}
foreach item $nets {
  lappend extracted [expr {[[lindex $item 2] wire_capacitance $scene max] * 1e15}]
}
set source placement
if {[info exists ::env(WIRE_FIT_ESTIMATE)]} {
  set source $::env(WIRE_FIT_ESTIMATE)
}
if {$source ni {placement global_routing}} {
  puts "wire_rc_fit: FAIL, WIRE_FIT_ESTIMATE is $source"
  exit 1
}
puts "wire_rc_fit: estimate from $source"
estimate_parasitics -$source
set estimated {}
foreach item $nets {
  lappend estimated [expr {[[lindex $item 2] wire_capacitance $scene max] * 1e15}]
}

# Compare
set sum_ext 0.0
set sum_est 0.0
set bands {{0 5} {5 20} {20 50} {50 100} {100 1e9}}
array set ratios {}
set out ""
if {[info exists ::env(WIRE_FIT_OUT)]} {
  set out [open $::env(WIRE_FIT_OUT) w]
  puts $out "net\tpins\testimate_fF\textracted_fF"
}
set counted 0
foreach item $nets ext $extracted est $estimated {
  if {$out ne ""} {
    puts $out [format "%s\t%d\t%.3f\t%.3f" [lindex $item 0] [lindex $item 1] $est $ext]
  }
  if {$ext <= 0.0 || $est <= 0.0} {
    continue
  }
  incr counted
  set sum_ext [expr {$sum_ext + $ext}]
  set sum_est [expr {$sum_est + $est}]
  foreach band $bands {
    lassign $band low high
    if {$est >= $low && $est < $high} {
      lappend ratios($band) [expr {$ext / $est}]
    }
  }
}
if {$out ne ""} {
  close $out
}
if {$counted == 0 || $sum_est <= 0.0} {
  puts "wire_rc_fit: FAIL, no net has a wire in both views"
  exit 1
}
puts [format "wire_rc_fit: %d signal nets, %d with a wire in both views" [llength $nets] $counted]
puts [format "wire_rc_fit: wire capacitance, extraction %.1f pF, %s estimate %.1f pF, ratio %.3f" \
  [expr {$sum_ext / 1000.0}] $source [expr {$sum_est / 1000.0}] [expr {$sum_ext / $sum_est}]]
foreach band $bands {
  lassign $band low high
  if {![info exists ratios($band)]} {
    continue
  }
  set sorted [lsort -real $ratios($band)]
  set n [llength $sorted]
  puts [format "wire_rc_fit: estimate %5s to %5s fF: %6d nets, ratio median %.3f, tenth %.3f, ninetieth %.3f" \
    $low [expr {$high > 1e6 ? "up" : $high}] $n [lindex $sorted [expr {$n / 2}]] \
    [lindex $sorted [expr {$n / 10}]] [lindex $sorted [expr {$n * 9 / 10}]]]
}
puts [format "wire_rc_fit: signal capacitance for equal sums %.5E pF/um (platform %.5E)" \
  [expr {$base_cap * $sum_ext / $sum_est}] $base_cap]
