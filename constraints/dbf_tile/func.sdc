# CLOCK
create_clock -name clk -period 813.8 [get_ports clk]
set_clock_uncertainty -setup 24 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# OCV DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST MODE
# Scan enable is held low in the functional mode. The flow leaves it free, so that
# shift paths get hold repair alongside the functional ones.
if {![info exists ::flow_free_scan_en]} {
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
# The timing views are written without a driving cell, because the model would
# otherwise count the clock driver into every arc.
if {![info exists ::timing_model]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
}
set_load 10 [all_outputs]
set_max_transition 250 [current_design]
set_max_fanout 24 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Cascade, west in and east out
set_input_delay {*}$outside -max 529 [get_ports psum_in*]
set_input_delay {*}$outside -min 0 [get_ports psum_in*]
set_output_delay {*}$outside -max 529 [get_ports psum_out*]
set_output_delay {*}$outside -min 0 [get_ports psum_out*]

# South edge
set south_inputs [get_ports {iq_* wt_* dp_en rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max 366 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs

# The next tile's scan_in takes the 366 ps that remain of the period.
set_output_delay {*}$outside -max 448 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
