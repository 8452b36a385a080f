# SECOND ECO STAGE: EDITS ON ROUTED WIRES, ROUTED ON THE SAME GLOBAL ROUTES
# The first stage (flow/dbf_top_fp2/eco.tcl) ends with the block routed once
# after release 1.0's edits and extracted. This stage makes release 1.0's edits
# of a routed pass on those wires: flavour swaps, hold buffers, and other drives
# for the gates of paths that still miss. It then routes the block again on the
# first pass's global routes. Release 1.0 routes globally afresh in each
# routed pass, and in run repair-1.2c the second fresh route left new setup
# misses down to -38.3 ps on paths that had met. Here only the nets whose pins
# changed get new global routes, the other cells stay where they are, and the
# detailed router follows the old global routes for the rest. Only flavour
# swaps come after that route, since they keep every wire.
source flow/$level/released.tcl
released_eco

set eco_setup_margin 12             ;# ps, as the released swaps on routed wires
set eco_hold_margin 8               ;# ps, hold buffers on routed wires

set before [instance_state]
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
pin_access
global_route -start_incremental

# EDITS
speed_up_paths $eco_setup_margin 10 6
slow_down_paths 4 30
set cells [llength [get_cells *]]
if {[sta::worst_slack -min] < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 1
}
puts "eco: [expr {[llength [get_cells *]] - $cells}] hold buffers on routed wires"
if {[sta::worst_slack -max] < $eco_setup_margin} {
  size_up_paths $eco_setup_margin 10
  speed_up_paths $eco_setup_margin 10 6
}
report_worst_slack -max
report_worst_slack -min

# LEGALIZATION
# Cells that kept their footprint and place are locked while the placer runs,
# so that only new and resized cells move.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [same_footprint [dict get $before $name] [list [[$inst getMaster] getName] [$inst getLocation]]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement {*}$legalize_args
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: [changed_cells $before] cells added, moved or resized"

# ROUTING ON THE FIRST PASS'S GLOBAL ROUTES
# New global routes for the nets that the edits changed, then every signal
# wire again on the global routes, except clock nets whose pins are unchanged.
global_route -end_incremental -congestion_report_file $build/reports/7_eco_final_congestion.rpt
set kept 0
dict for {name pins} [routed_net_pins] {
  set net [[ord::get_db_block] findNet $name]
  if {[$net getSigType] eq "CLOCK" && [dict exists $routed_pins $name] && [dict get $routed_pins $name] eq $pins} {
    incr kept
    continue
  }
  odb::dbWire_destroy [$net getWire]
}
puts "route: wires of $kept clock nets kept (7_eco_final)"
detailed_route -output_drc $build/reports/7_eco_final_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after rerouting (7_eco_final)"
if {$violations > 0} {
  error "route: $violations routing violations remain"
}
extract_routed 7_eco_final

# LAST SWAPS
speed_up_paths $eco_setup_margin 10 6
slow_down_paths 4 30
report_worst_slack -max
report_worst_slack -min
