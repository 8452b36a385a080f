source flow/common.tcl
set ::clock_tree_built 1
open_stage $build/5_route.odb

# FILL
filler_placement [fill_cells]
global_connect
check_placement -verbose

# FINAL VIEWS
# Extraction drops the router's patches, so the database and DEF are written first.
save_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v
write_sdc -no_timestamp $build/6_final.sdc

# EXTRACTED TIMING
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/6_final.spef
report_clock_tree 6_final
report_stage 6_final

# STATIC DROP
# Fed over the whole top supply layer, as sign-off feeds a block over its pins,
# at the slow corner with default activity: an early look, not the sign-off figure.
file delete $build/reports/6_final_ir.rpt
foreach net {VDD VSS} {
  tee -file $build/reports/6_final_ir.rpt -append -quiet [list analyze_power_grid -net $net -corner slow \
    -voltage_file $build/reports/6_final_ir_$net.csv]
}

# GDS
exec $::env(PYTHON_EXE) scripts/flow_gds.py \
  --def $build/6_final.def --top $level --tech $kit/KLayout/asap7.lyt \
  --lef $tech_lef {*}$cell_lefs {*}$macro_lefs \
  --gds {*}$cell_gds {*}$macro_gds \
  --allow-empty $gds_allow_empty \
  --out $build/6_final.gds >@ stdout 2>@ stderr
