# Give the repair session the extraction again after each repair

# With the estimator's source set to placement (ECO_ESTIMATE=1, flow/eco.tcl), every net that a
# repair command edits takes the placement estimate in every scene, and keeps it when the command
# restores the net after a move that it does not keep. Such a net then differs from the extraction
# though its pins and wires are those of the routed database: on run 029's routed database, a
# buffer put on the net of g_bank[4].u_bank.data_wdata[22] and taken out again left that net with
# the estimate in place of its extracted wire, and the hold check at bank 4's SRAM data input moved
# with it (runs/030). The repair commands keep such moves internally, so that a repair can report a
# scene met on nets that sign-off will time on their wires.
#
# With ECO_REFRESH=1 the session reads the extraction again into the given scenes after each repair
# command, and then gives the placement estimate back to every net that is new or whose pins
# differ from the routed database's (::nets_before, noted in flow/eco.tcl after loading). Untouched
# and restored nets are then timed on their wires, and new and changed nets on the estimate until
# the router has routed them.

# Give one net the placement estimate again
# est::estimate_parasitic_net estimates the net in every scene. A net that the extraction read again
# does not name keeps no parasitics until then.
proc ::eco_estimate_net {name} {
  est::estimate_parasitic_net [sta::find_net $name]
}

proc ::eco_refresh_parasitics {when scenes} {
  if {![info exists ::env(ECO_REFRESH)] || !$::env(ECO_REFRESH)} {
    return
  }
  if {![info exists ::env(ECO_SPEF_SLOW)] || ![info exists ::env(ECO_SPEF_FAST)]} {
    error "eco_refresh: ECO_REFRESH=1 needs ECO_SPEF_SLOW and ECO_SPEF_FAST"
  }
  set start [clock seconds]
  suppress_message STA 1651
  foreach scene $scenes {
    set corner [lindex [split $scene _] end]
    read_spef -corner $scene $::env(ECO_SPEF_[string toupper $corner])
  }
  unsuppress_message STA 1651
  set changed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $::nets_before $name] && [dict get $::nets_before $name] eq [eco_net_pins $net]} {
      continue
    }
    eco_estimate_net $name
    if {$changed == 0} {
      set first $name
    }
    incr changed
  }
  # Show one estimated net's wire in every scene, so that the log shows each scene estimated
  if {$changed > 0} {
    set net [sta::find_net $first]
    puts "eco_refresh: $first wire [join [lmap scene [sta::scenes] {format {%s %.2f fF} $scene [expr {1e15 * [sta::Net_wire_capacitance $net $scene max]}]}] {, }]"
  }
  puts [format "eco_refresh: %s, the extraction read again into %d scenes and %d new or changed nets estimated (%d s)" \
    $when [llength $scenes] $changed [expr {[clock seconds] - $start}]]
}

# Take a buffer out and keep the joined net's name
# remove_buffers joins the buffer's two nets under the name of one of them, which need not be the
# name of the net that the routed database had: on run 029's routed database a buffer put on the
# net of g_bank[4].u_bank.data_wdata[22] and taken out again left the joined net under the buffer's
# net name, so that the extraction, which names the net, could no longer reach it (runs/030).
# With ECO_REFRESH=1 the joined net takes back the name given. The result is 1 when the cell went.
proc ::eco_take_out_buffer {cell keep_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    return 0
  }
  set anchor NULL
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set anchor $iterm
      break
    }
  }
  remove_buffers $cell
  if {[$block findInst $cell] ne "NULL"} {
    return 0
  }
  if {[info exists ::env(ECO_REFRESH)] && $::env(ECO_REFRESH) && $anchor ne "NULL"} {
    set net [$anchor getNet]
    if {$net ne "NULL" && [$net getName] ne $keep_name && [$block findNet $keep_name] eq "NULL"} {
      $net rename $keep_name
    }
  }
  return 1
}
