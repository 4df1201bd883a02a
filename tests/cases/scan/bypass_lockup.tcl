# Chain with one lockup latch bypassed

# Rerun: SCAN_ODB=STITCHED_ODB CASE_ODB=BROKEN_ODB openroad -no_init -exit tests/cases/scan/bypass_lockup.tcl,
# then SCAN_ODB=BROKEN_ODB openroad -no_init -exit scripts/scan_chains.tcl, which must fail.
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# Feed the flop after the first lockup latch straight from the latch's input
foreach inst [$block getInsts] {
  if {[string match sg13g2_dllrq* [[$inst getMaster] getName]]} {
    set input [[$inst findITerm D] getNet]
    set output [[$inst findITerm Q] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
        puts "bypass_lockup: [[$iterm getInst] getName] now bypasses [$inst getName]"
      }
    }
    break
  }
}
write_db $::env(CASE_ODB)
