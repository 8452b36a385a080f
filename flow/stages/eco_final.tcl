# SECOND STAGE OF A TWO-STAGE ECO
# Opens the first stage's routed block with its extracted parasitics. The
# level's eco_final.tcl makes the last edits and routes them, and the block is
# filled and saved as 7_eco, as flow/stages/eco.tcl saves it.
source flow/common.tcl
set ::clock_tree_built 1
open_stage $build/7_eco_routed.odb
read_parasitics $build/7_eco_routed.spef
read_constraints
report_stage 7_eco_routed

set routed_pins [routed_net_pins]
source flow/$level/eco_final.tcl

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
