create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 24 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable is timed as data, as in release 1.2's shift mode.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 2500 [get_ports {data_in scan_en scan_in}]
set_input_delay {*}$core -min 50 [get_ports {data_in scan_en scan_in}]
set_output_delay {*}$core -max 2500 [get_ports {data_out scan_out}]
set_output_delay {*}$core -min 50 [get_ports {data_out scan_out}]
