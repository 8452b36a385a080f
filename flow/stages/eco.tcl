# The last violations are mended on the finished database. The block's own
# eco.tcl makes the edits, and the block is routed again.
source flow/common.tcl
set ::clock_tree_built 1
open_stage $build/6_final.odb
read_parasitics $build/6_final.spef
read_constraints
report_stage 7_eco_before

# EDIT
remove_fillers
set before [instance_state]
set routed_pins [routed_net_pins]
source flow/$level/eco.tcl
detailed_placement {*}$legalize_args
check_placement -verbose

# ROUTING
# Edits that add, move or resize no cell, such as net names or flavour swaps,
# keep every wire. Any other edit routes the block again, clock nets whose pins
# are unchanged kept.
set changed [changed_cells $before]
puts "eco: $changed cells added, moved or resized"
if {$changed} {
  reroute 7_eco $routed_pins
}

# FILL
filler_placement [fill_cells]
global_connect
check_placement -verbose

# FINAL VIEWS
save_stage 7_eco
write_def $build/7_eco.def
write_verilog $build/7_eco.v
write_verilog -include_pwr_gnd $build/7_eco_pg.v
write_sdc -no_timestamp $build/7_eco.sdc
