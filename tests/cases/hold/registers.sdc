# Hold-share case constraints

# Clock
create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Ports
set_input_delay -clock clk 0.0 [get_ports {d rst_n}]
set_output_delay -clock clk 0.0 [get_ports q]
