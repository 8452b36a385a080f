# Bad input for scripts/flat_timing.tcl: the SDC names [at_mean_arrival clk] only in
# this comment, so the Liberty view's reference run chooses no pin, and the
# check must fail rather than time the flat view against another reference.
create_clock -name clk -period 813.8 [get_ports clk]
set_clock_uncertainty -setup 24 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_input_delay -clock clk 100 [get_ports data_in]
set_output_delay -clock clk 100 [get_ports data_out]
