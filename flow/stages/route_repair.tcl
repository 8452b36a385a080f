# Clock balance and timing repair on the extracted routes, then the block is
# routed again from the repaired placement, its clock wires kept.
source flow/common.tcl
set ::clock_tree_built 1
open_stage $build/5_2_droute.odb
read_spef $build/5_2_droute.spef
read_constraints
set routed_pins [routed_net_pins]

# CLOCK BALANCE
source flow/$level/clock.tcl
balance_routed_tree

# TIMING REPAIR
# Hold only. Setup moves on a detailed-routed database rebuild nets from the
# global router, and repair_timing crashed there on the top (signal 11 in
# getPinGridPositions, run top-3). Setup is repaired up to global routing.
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
detailed_placement {*}$legalize_args
check_placement -verbose

# REROUTE
# Clock nets whose pins are unchanged keep the wires on which they were
# balanced above.
reroute 5_route $routed_pins
check_antennas -report_file $build/reports/5_route_antennas.rpt

# The SPEF read above would mix with a new extraction in this session, so the
# routed block is timed afresh by the finishing stage.
save_stage 5_route
