source flow/common.tcl
open_stage $build/3_place.odb

source flow/$level/clock.tcl
build_clock_tree
detailed_placement {*}$legalize_args

# PORT BUDGETS ON THE TREE
# The port delays count from the mean clock arrival, which exists only now,
# so the SDC is read again once the tree's parasitics are estimated. Each later
# stage reads it again after its own estimate or extraction.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
report_clock_tree cts

# TIMING REPAIR
repair_timing -setup -hold \
  -setup_margin $setup_margin -hold_margin $hold_margin \
  -repair_tns 100 -max_buffer_percent 40
detailed_placement {*}$legalize_args
check_placement -verbose

estimate_parasitics -placement
report_stage 4_cts
save_stage 4_cts
