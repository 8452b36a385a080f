# CLOCKS
create_clock -name clk -period 813.8 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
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

# The flow repairs to 200 ps. Its estimates read the long nets of the weight
# broadcast up to 40% faster than extraction, and 24 tile pins missed the limit
# by up to 86 ps at sign-off (run top-4). The flow marks its own reading by
# flow_free_scan_en.
if {[info exists ::flow_free_scan_en]} {
  set_max_transition 200 [current_design]
}
set_max_fanout 24 [current_design]

# CORE CLOCK PORTS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# U-plane and C-plane, west edge
set stream_inputs [get_ports {up_data* up_valid up_first cp_data* cp_valid cp_first}]
set stream_outputs [get_ports {up_ready cp_ready}]
set_input_delay {*}$core -max 326 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 326 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# Output to the iFFT, east edge
set_output_delay {*}$core -max 407 [get_ports {out_data* out_valid out_first out_last}]
set_output_delay {*}$core -min 0 [get_ports {out_data* out_valid out_first out_last}]
set_input_delay {*}$core -max 407 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]

# Core reset. up_ready, cp_ready and out_valid are gated by rst_n itself, so the
# pin reaches both edges through logic alone, behind the fanout tree of every
# synchronous reset. It takes 100 ps, the clock-to-output of a reset register at
# the boundary and a short route, which leaves about 280 ps for the path from
# mid-south to the east edge beside the output budget of 407 ps.
set_input_delay {*}$core -max 100 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Scan enable has the U-plane budget. It is static here, and the flow leaves it
# free only so that the shift paths get hold repair, so in the flow its setup
# paths are cut. The scan mode times them.
set_input_delay {*}$core -max 326 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
if {[info exists ::flow_free_scan_en]} {
  set_false_path -setup -from [get_ports scan_en]
}

# The clk chains take the U-plane budget, as core ports from the same part of
# the SoC.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core -max 326 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 326 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# FABRIC CLOCK PORTS
set fabric [at_mean_arrival hclk]

# AHB-Lite, fabric reset and the hclk chain, south edge
set fabric_inputs [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_burst* ahb_prot* ahb_wdata* ahb_ready hresetn scan_in[10]}]
set fabric_outputs [get_ports {ahb_readyout ahb_resp ahb_rdata* scan_out[10]}]
set_input_delay {*}$fabric -max 1125 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 1125 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# BEAM CACHE WRITE DATA
set write_select [get_cells u_beam_path.u_beam_cache.write_from_commit*]
set weight_write_data [get_pins {u_beam_path.u_beam_cache.g_weight*.u_weight.u_macro/wd_in*}]
# The beam cache's write select has two cycles to the weight macros' write
# data: it changes only at the end of the engine's read cycle, and the macros
# take the write at the edge after the check cycle, from sources that stay
# still while a write is pending. The assertion write_select_settled in the
# beam cache holds this in every bench run. Hold keeps its own edge.
set_multicycle_path 2 -setup -from $write_select -to $weight_write_data
set_multicycle_path 1 -hold -from $write_select -to $weight_write_data

# CLOCK DOMAIN CROSSINGS
# clk and hclk are asynchronous. Each crossing ends on a synchroniser or on data
# that stays still while a synchronised request or acknowledge travels, so a path
# across needs only to settle within one clk period, the shorter of the two, and
# has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] 813.8
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] 813.8
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
