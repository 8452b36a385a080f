# Extraction, timing, drop estimate and GDS of a finished database (STAGE).
source flow/common.tcl
set stage $::env(STAGE)
set ::clock_tree_built 1
open_stage $build/$stage.odb

# EXTRACTED TIMING
extract_to $build/$stage.spef
read_constraints
report_clock_tree $stage
report_stage $stage

# STATIC DROP
# Fed over the whole top supply layer, as sign-off feeds a block over its pins,
# at the slow corner with default activity: an early look, not the sign-off figure.
file delete $build/reports/${stage}_ir.rpt
foreach net {VDD VSS} {
  tee -file $build/reports/${stage}_ir.rpt -append -quiet [list analyze_power_grid -net $net -corner slow \
    -voltage_file $build/reports/${stage}_ir_$net.csv]
}

# GDS
exec $::env(PYTHON_EXE) scripts/flow_gds.py \
  --def $build/$stage.def --top $level --tech $kit/KLayout/asap7.lyt \
  --lef $tech_lef {*}$cell_lefs {*}$macro_lefs \
  --gds {*}$cell_gds {*}$macro_gds \
  --allow-empty $gds_allow_empty \
  --out $build/$stage.gds >@ stdout 2>@ stderr
