# Clock wire rule

# Widen the upper clock nets
# These are the trunks, the pin repeaters, the group roots and the arms to the taps, each up to
# CTS_ARM_SPACING long. Double width on Metal4 and Metal5 halves their resistance, and double spacing
# keeps off them the signal wires' coupling, which no estimate before routing sees.
if {[[ord::get_db_block] findNonDefaultRule clock_double] eq "NULL"} {
  create_ndr -name clock_double -width {Metal4 0.4 Metal5 0.4} -spacing {Metal4 0.42 Metal5 0.42}
}
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {_arm[0-9]+_net|_root_net$|^core_trunk|^fabric_trunk|^clk_repeater|^test_clk_repeater|^test_clk_west} [$net getName]]} {
    assign_ndr -ndr clock_double -net [$net getName]
    incr ruled
  }
}
puts "clock_ndr: $ruled upper clock nets on the double-width rule"
