source flow/common.tcl
set ::clock_tree_built 1
open_stage $build/5_route.odb

# FILL
filler_placement [fill_cells]
global_connect
check_placement -verbose

# FINAL VIEWS
save_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v
write_sdc -no_timestamp $build/6_final.sdc
