# Freesia-TM port budgets for integration

# Drive and load every port
# The block meets its budgets with these drivers and loads.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Count the budgets from the block's clock ports
# The timing model's arcs start at the clock ports and carry the block's insertion delay, so the
# block's own budgets apply here against the clocks at those ports.

# Receive lanes
set rx_inputs [get_ports {rx*_valid rx*_data[*] rx*_first rx*_last rx*_sop rx*_eop rx*_bytes[*] rx*_seq[*] rx*_error}]
set rx_outputs [get_ports {rx*_ready}]
set_input_delay -clock $lane_clock -max 4.0 $rx_inputs
set_input_delay -clock $lane_clock -min 0.0 $rx_inputs
set_output_delay -clock $lane_clock -max 4.0 $rx_outputs
set_output_delay -clock $lane_clock -min 0.0 $rx_outputs

# Transmit lanes
set tx_inputs [get_ports {tx*_ready}]
set tx_outputs [get_ports {tx*_valid tx*_data[*] tx*_sop tx*_eop tx*_bytes[*] tx*_error}]
set_input_delay -clock $lane_clock -max 4.5 $tx_inputs
set_input_delay -clock $lane_clock -min 0.0 $tx_inputs
set_output_delay -clock $lane_clock -max 4.5 $tx_outputs
set_output_delay -clock $lane_clock -min 0.0 $tx_outputs

# Modulation status
set mod_inputs [get_ports {mod*_profile[*] mod*_change}]
set_input_delay -clock $lane_clock -max 4.5 $mod_inputs
set_input_delay -clock $lane_clock -min 0.0 $mod_inputs

# AHB-Lite and interrupt
set host_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set host_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_input_delay -clock $host_clock -max 10.0 $host_inputs
set_input_delay -clock $host_clock -min 0.0 $host_inputs
set_output_delay -clock $host_clock -max 9.0 $host_outputs
set_output_delay -clock $host_clock -min 0.0 $host_outputs
