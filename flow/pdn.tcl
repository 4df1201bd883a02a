# Power grid

# Connect every supply pin
# The SRAMs name their supplies VDD!, VDDARRAY! and VSS!, and all of them join the core rails.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

# Define the core voltage domain
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard cell grid
# The TopMetal2 straps end in pins on the die edge, which carry the supply taps. They are 4 um wide
# so that each crossing takes two TopVia2 cuts, because with one cut they took most of the grid's loss.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Build the SRAM grid
# Metal5 stripes cross the SRAMs' Metal4 supply pins and rise to the TopMetal1 straps. A 25 um pitch
# puts a VDD stripe over the short VDD! pins in either orientation.
set srams [list RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist]
define_pdn_grid -name sram_grid -macro -cells $srams -voltage_domains CORE -grid_over_boundary -halo 2.0
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 25.0 -offset 5.0 -spacing 10.5
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
