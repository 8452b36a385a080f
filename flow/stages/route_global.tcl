source flow/common.tcl
set ::clock_tree_built 1
open_stage $build/4_cts.odb

# GLOBAL ROUTE
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
pin_access
global_route -congestion_report_file $build/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
read_constraints

# REPAIR ON ROUTED ESTIMATES
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement {*}$legalize_args
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_design.rpt

estimate_parasitics -global_routing
read_constraints
repair_timing -setup -hold \
  -setup_margin $setup_margin -hold_margin $hold_margin \
  -repair_tns 100 -max_buffer_percent 40
global_route -start_incremental
detailed_placement {*}$legalize_args
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
read_constraints
report_clock_tree 5_1_groute
report_stage 5_1_groute
save_stage 5_1_groute
