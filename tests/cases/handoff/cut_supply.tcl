# Layout with one cell's supply pin unconnected

# Rerun: CASE_ODB=LAYOUT BROKEN_ODB=BROKEN_LAYOUT openroad -no_init -exit tests/cases/handoff/cut_supply.tcl, then
# HANDOFF_ODB=BROKEN_LAYOUT HANDOFF_NETLIST=BROKEN_NETLIST openroad -no_init -exit scripts/handoff_netlist.tcl, which must fail.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]

# Disconnect the VDD pin of the first flop
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    puts "cut_supply: [$inst getName] has no net on VDD"
    break
  }
}
write_db $::env(BROKEN_ODB)
