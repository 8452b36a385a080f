# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 24 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so their delays take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# The tile's view has one table an arc, from the late path, so its early side
# takes a derate generated with the view. The flow reads it beside the views
# that it reads, signoff the committed copy. It matches no cell in a flat netlist.
if {[info exists ::tile_views]} {
  source $::tile_views/dbf_tile_early_derate.sdc
} else {
  source views/dbf_tile_early_derate.sdc
}

# TEST MODE
# Shift and capture at the shift clock. Scan enable is data here, so that its
# paths to every scan flop and clock gate test enable, the tiles' pins among
# them, are timed. The functional mode holds it at 0.

# DRIVERS AND LOADS
# The timing views are written without a driving cell, because the model would
# otherwise count the clock driver into every arc.
if {![info exists ::timing_model]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
}
set_load 10 [all_outputs]
set_max_transition 250 [current_design]
set_max_fanout 24 [current_design]

# CORE CLOCK PORTS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set core_inputs [get_ports {up_data* up_valid up_first cp_data* cp_valid cp_first out_ready rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_outputs [get_ports {up_ready cp_ready out_data* out_valid out_first out_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core -max 2500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2500 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# FABRIC CLOCK PORTS
set fabric [at_mean_arrival hclk]
set fabric_inputs [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_burst* ahb_prot* ahb_wdata* ahb_ready hresetn scan_in[10]}]
set fabric_outputs [get_ports {ahb_readyout ahb_resp ahb_rdata* scan_out[10]}]
set_input_delay {*}$fabric -max 2500 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 2500 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Scan enable arrives on clk, with the budget of the other core inputs. Its
# paths to the hclk chain's scan enables and clock gate test enables are
# crossings and take the crossings' bound below, with no hold check. It has no
# second delay on hclk: that would make it a crossing into every clk load too,
# under a bound that leaves out the capture clock's latency, which the tile
# views hold inside their setup arcs.

# CLOCK DOMAIN CROSSINGS
# Chains never cross between clk and hclk, and the two clocks stay asynchronous in
# shift, so the functional crossings keep their bound of one period here and have
# no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] 10000
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] 10000
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
