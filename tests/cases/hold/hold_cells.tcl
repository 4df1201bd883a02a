# Register chain with hold cells

# Rerun: CASE_HOLD=repair|mend|under CASE_ODB=OUT.odb openroad -no_init -exit tests/cases/hold/hold_cells.tcl,
# then HOLD_ODB=OUT.odb HOLD_MODES=tests/cases/hold/registers.sdc openroad -no_init -exit scripts/hold_share.tcl.
# tests/cases/hold/run.sh runs all three and names the verdict that each must give.
set root [file normalize [file join [file dirname [info script]] .. .. ..]]
set platform [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set kind $::env(CASE_HOLD)
set odb_file $::env(CASE_ODB)
set registers 16

# Write a chain of registers
set netlist [file rootname $odb_file].v
set stream [open $netlist w]
puts $stream "module registers (clk, rst_n, d, q);"
puts $stream "  input clk, rst_n, d;"
puts $stream "  output q;"
for {set index 0} {$index <= $registers} {incr index} {
  puts $stream "  wire stage$index;"
}
puts $stream "  sg13g2_buf_1 input_buffer (.A(d), .X(stage0));"
for {set index 0} {$index < $registers} {incr index} {
  puts $stream "  sg13g2_dfrbpq_1 register$index (.CLK(clk), .RESET_B(rst_n), .D(stage$index), .Q(stage[expr {$index + 1}]));"
}
puts $stream "  sg13g2_buf_1 output_buffer (.A(stage$registers), .X(q));"
puts $stream "endmodule"
close $stream

# Load the kit's cells at the fast corner
read_lef [file join $platform lef sg13g2_tech.lef]
read_lef [file join $platform lef sg13g2_stdcell.lef]
read_liberty [file join $platform lib sg13g2_stdcell_fast_1p32V_m40C.lib]
read_verilog $netlist
link_design registers

# Place the chain along one row
initialize_floorplan -die_area {0 0 120 60} -core_area {10 10 110 50} -site CoreSite
source [file join $platform make_tracks.tcl]
place_pins -hor_layers Metal3 -ver_layers Metal2
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row [lindex [$block getRows] 0]
set x [[$row getBBox] xMin]
foreach inst [$block getInsts] {
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus PLACED
  incr x [[$inst getMaster] getWidth]
}
read_sdc [file join $root tests cases hold registers.sdc]
set_propagated_clock [all_clocks]
source [file join $platform setRC.tcl]
estimate_parasitics -placement

# Add the hold cells
# repair: the resizer's own hold repair with a 1 ns margin, which names its buffers "hold" and a number.
# mend: a delay cell in front of every register's data pin, named as flow/repair_modes.tcl names them.
# under: one such delay cell, which keeps the share under the bar.
set ends {}
switch $kind {
  repair {
    repair_timing -hold -hold_margin 1.0
  }
  mend {
    set ends [get_pins register*/D]
  }
  under {
    set ends [get_pins register0/D]
  }
  default {
    error "hold_cells: unknown case $kind"
  }
}
set number 0
foreach pin $ends {
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -buffer_name hold_mend$number \
    -net_name hold_mend${number}_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  incr number
}

# Legalise and save
detailed_placement
set names [lmap inst [$block getInsts] {expr {[string match hold* [$inst getName]] ? [$inst getName] : [continue]}}]
puts "hold_cells: case $kind, [llength [$block getInsts]] cells, [llength $names] named hold, first [lrange $names 0 3]"
write_db $odb_file
puts "hold_cells: wrote $odb_file"
