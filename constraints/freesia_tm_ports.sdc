# Freesia-TM port environment

# Derate every cell and net for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drive and load every port
# A session that writes the block's timing model sets ::timing_model and leaves the driver out,
# because write_timing_model would count the clock port's driver into every arc.
if {![info exists ::timing_model]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Count budgets from the mean arrival
source /opt/signoff/sdc.tcl

# Receive lanes
set rx_inputs [get_ports {rx*_valid rx*_data[*] rx*_first rx*_last rx*_sop rx*_eop rx*_bytes[*] rx*_seq[*] rx*_error}]
set rx_outputs [get_ports {rx*_ready}]
set lane_timing [at_mean_arrival $lane_clock]
set_input_delay {*}$lane_timing -max 4.0 $rx_inputs
set_input_delay {*}$lane_timing -min 0.0 $rx_inputs
set_output_delay {*}$lane_timing -max 4.0 $rx_outputs
set_output_delay {*}$lane_timing -min 0.0 $rx_outputs

# Transmit lanes
set tx_inputs [get_ports {tx*_ready}]
set tx_outputs [get_ports {tx*_valid tx*_data[*] tx*_sop tx*_eop tx*_bytes[*] tx*_error}]
set_input_delay {*}$lane_timing -max 4.5 $tx_inputs
set_input_delay {*}$lane_timing -min 0.0 $tx_inputs
set_output_delay {*}$lane_timing -max 4.5 $tx_outputs
set_output_delay {*}$lane_timing -min 0.0 $tx_outputs

# Modulation status
set mod_inputs [get_ports {mod*_profile[*] mod*_change}]
set_input_delay {*}$lane_timing -max 4.5 $mod_inputs
set_input_delay {*}$lane_timing -min 0.0 $mod_inputs

# AHB-Lite and interrupt
set host_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set host_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set host_timing [at_mean_arrival $host_clock]
set_input_delay {*}$host_timing -max 10.0 $host_inputs
set_input_delay {*}$host_timing -min 0.0 $host_inputs
set_output_delay {*}$host_timing -max 9.0 $host_outputs
set_output_delay {*}$host_timing -min 0.0 $host_outputs
