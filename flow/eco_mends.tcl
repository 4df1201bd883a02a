# Setup mends on extracted wires after the timing repair

# Read the worst setup paths of a scene under a limit
# The result maps each endpoint pin to its slack and the output pins of its worst path, each with
# its slew. The path objects stay valid only until the next search, so their contents are copied.
proc ::eco_setup_paths {scene limit} {
  set found {}
  foreach end [find_timing_paths -path_delay max -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit] {
    set endpoint [get_full_name [$end pin]]
    set drivers {}
    foreach pin [[$end path] pins] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      lappend drivers [list $iterm [get_property $pin slew_max]]
    }
    dict set found $endpoint [list [get_property $end slack] $drivers]
  }
  return $found
}

# Find an endpoint's worst setup slack in a scene
proc ::eco_setup_slack {scene endpoint} {
  set slacks [lmap end [find_timing_paths -path_delay max -scenes $scene -to [get_pins $endpoint] -group_path_count 1 -endpoint_path_count 1] {
    get_property $end slack
  }]
  return [tcl::mathfunc::min 1e9 {*}$slacks]
}

# Buffer the slow drivers of the failing setup paths
# repair_timing -setup left run 029's worst path (u_init.init_req[807] to
# g_bank[7].u_bank.side_wdata[10]) at -0.503 ns in the second round's session, through an
# sg13g2_xnor2_1 that drove 135 fF of routed wire at 1.7 ns of slew and an sg13g2_inv_1 and a
# sg13g2_buf_1 at 144 and 147 fF; its 107 moves never touched that path. Here each output pin on an
# endpoint's worst path whose slew exceeds slew_limit gets a strong buffer beside its driver, which
# then drives the whole net. A buffer cannot be taken out again while the incremental global router
# runs (GRT-0703 on a join), so each stays; one that gains its endpoints less than 5 ps is reported
# and its net is not tried again. Up to rounds passes run, each on the paths that the last one left.
proc ::eco_mend_setup {scene margin slew_limit cell rounds} {
  set block [ord::get_db_block]
  set refused {}
  set kept 0
  set number 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [eco_setup_paths $scene $margin]
    set nets {}
    dict for {endpoint entry} $paths {
      lassign $entry slack drivers
      foreach driver $drivers {
        lassign $driver iterm slew
        set net [$iterm getNet]
        if {$slew <= $slew_limit || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]
            || [[[$iterm getInst] getMaster] getName] eq $cell || [dict exists $refused [$net getName]]} {
          continue
        }
        dict lappend nets [$net getName] $endpoint
      }
    }
    set tried 0
    dict for {name endpoints} $nets {
      set endpoints [lsort -unique $endpoints]
      set before [lmap endpoint $endpoints {eco_setup_slack $scene $endpoint}]
      set net [$block findNet $name]
      set driver [$net getFirstOutput]
      lassign [$driver getAvgXY] found x y
      if {!$found} {
        lassign [[$driver getInst] getLocation] x y
      }
      set dbu [$block getDbUnitsPerMicron]
      set buffer [insert_buffer -net [get_nets $name] -buffer_cell $cell \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_setup$number -net_name eco_setup${number}_net]
      incr number
      incr tried
      set after [lmap endpoint $endpoints {eco_setup_slack $scene $endpoint}]
      set gain [expr {[tcl::mathfunc::min {*}$after] - [tcl::mathfunc::min {*}$before]}]
      incr kept
      dict set refused $name 1
      puts [format "eco_mends: %s buffers %s (%s), %d endpoints, worst %.3f -> %.3f ns%s" [get_full_name $buffer] $name \
        [[[$driver getInst] getMaster] getName] [llength $endpoints] [tcl::mathfunc::min {*}$before] [tcl::mathfunc::min {*}$after] \
        [expr {$gain >= 0.005 ? "" : ", no gain"}]]
    }
    puts "eco_mends: setup round $round buffered $tried nets, $kept in all"
    if {$tried == 0} {
      break
    }
  }
  return $kept
}

# Make the hold cells on failing setup paths faster where hold allows
# A hold cell that an earlier round put on a path can cost it setup later: run 029's first round put
# two sg13g2_dlygate4sd3_1 on the path from tx1_ready, which missed setup by 0.150 ns at sign-off.
# Each hold cell on a failing setup path of the scene is swapped for the next faster of the
# masters given, as long as every hold path through it keeps hold_margin in every scene and the
# setup endpoints through it gain; otherwise it keeps its master.
proc ::eco_trim_hold {scene margin hold_margin masters} {
  set cells {}
  dict for {endpoint entry} [eco_setup_paths $scene $margin] {
    foreach driver [lindex $entry 1] {
      set inst [[lindex $driver 0] getInst]
      if {[string match hold* [$inst getName]] && [[$inst getMaster] getName] in $masters} {
        dict lappend cells [$inst getName] $endpoint
      }
    }
  }
  set swapped 0
  dict for {name endpoints} $cells {
    set endpoints [lsort -unique $endpoints]
    set inst [[ord::get_db_block] findInst $name]
    set original [[$inst getMaster] getName]
    set before [tcl::mathfunc::min {*}[lmap endpoint $endpoints {eco_setup_slack $scene $endpoint}]]
    set chosen $original
    foreach master [lrange $masters [expr {[lsearch $masters $original] + 1}] end] {
      replace_cell [get_cells [get_full_name [sta::find_instance $name]]] $master
      set hold [lmap end [find_timing_paths -path_delay min -through [get_pins [get_full_name [sta::find_instance $name]]/X] \
        -group_path_count 1 -endpoint_path_count 1] { get_property $end slack }]
      set after [tcl::mathfunc::min {*}[lmap endpoint $endpoints {eco_setup_slack $scene $endpoint}]]
      if {[tcl::mathfunc::min 1e9 {*}$hold] >= $hold_margin && $after > $before} {
        set chosen $master
      } else {
        break
      }
    }
    if {$chosen ne [[$inst getMaster] getName]} {
      replace_cell [get_cells [get_full_name [sta::find_instance $name]]] $chosen
    }
    set after [tcl::mathfunc::min {*}[lmap endpoint $endpoints {eco_setup_slack $scene $endpoint}]]
    puts [format "eco_mends: hold cell %s %s -> %s, setup %.3f -> %.3f ns at %d endpoints" \
      $name $original $chosen $before $after [llength $endpoints]]
    if {$chosen ne $original} {
      incr swapped
    }
  }
  puts "eco_mends: [dict size $cells] hold cells on failing setup paths, $swapped made faster"
  return $swapped
}
