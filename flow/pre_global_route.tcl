# Clock nets before global routing

# Take the tree's non-default rules off the clock nets
# With the wider spacing the 7,195 clock nets alone overflowed, and the router spent its extra
# iterations dropping the rule one net at a time. The tree was sized for single-width wires.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "pre_global_route: non-default rule taken off $cleared nets"
