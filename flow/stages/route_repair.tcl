# Clock balance and timing repair on the extracted routes, then the block is
# routed again from the repaired placement.
source flow/common.tcl
set ::clock_tree_built 1
open_stage $build/5_2_droute.odb
read_spef $build/5_2_droute.spef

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

# FULL REROUTE
# Incremental global routing on this database stopped with GRT-0232, so every
# signal wire is taken up and the block is routed again.
foreach net [[ord::get_db_block] getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
pin_access
global_route -congestion_report_file $build/reports/5_route_congestion.rpt
detailed_route -output_drc $build/reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after the second routing"
if {$violations > 0} {
  error "route: $violations routing violations remain"
}
check_antennas -report_file $build/reports/5_route_antennas.rpt

# The SPEF read above would mix with a new extraction in this session, so the
# routed block is timed afresh by the finishing stage.
save_stage 5_route
