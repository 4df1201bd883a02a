# Power-aware block netlist

# Read the layout
set odb_file $::env(HANDOFF_ODB)
set netlist_file $::env(HANDOFF_NETLIST)
puts "handoff_netlist: layout $odb_file"
read_db $odb_file
set block [ord::get_db_block]

# Check the supply pins of every cell
# Cells without a signal pin (here only fill) are left out, as in the flow's own netlist.
set fill {}
set unconnected 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      incr signals
    } elseif {[$iterm getNet] eq "NULL"} {
      if {$unconnected < 10} {
        puts "handoff_netlist: FAIL [$inst getName] has no net on [[$iterm getMTerm] getName]"
      }
      incr unconnected
    }
  }
  if {$signals == 0 && [$master getName] ni $fill} {
    lappend fill [$master getName]
  }
}
if {$unconnected > 0} {
  puts "handoff_netlist: FAIL $unconnected supply pins without a net"
  exit 1
}

# Write the netlist with supplies
write_verilog -include_pwr_gnd -remove_cells $fill $netlist_file
puts "handoff_netlist: wrote $netlist_file without [join $fill {, }]"
