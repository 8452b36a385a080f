# The last violations are mended on the finished database. The block's own
# eco.tcl makes the edits, and the block is routed again.
source flow/common.tcl
set ::clock_tree_built 1
open_stage $build/6_final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}
report_stage 7_eco_before

# EDIT
remove_fillers
set before [instance_state]
source flow/$level/eco.tcl
detailed_placement {*}$legalize_args
check_placement -verbose

# Edits that add, move or resize no cell, such as net names or flavour swaps,
# keep every wire.
set changed 0
dict for {name state} [instance_state] {
  if {![dict exists $before $name] || ![same_footprint [dict get $before $name] $state]} {
    incr changed
  }
}
puts "eco: $changed cells added, moved or resized"

# FULL REROUTE
# Routing only the touched nets stalled at about 560 violations after seven
# passes on the tile (run tile-3), so every signal wire is taken up and the
# block is routed again, as after the repair stage.
if {$changed} {
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
  pin_access
  global_route -congestion_report_file $build/reports/7_eco_congestion.rpt
  detailed_route -output_drc $build/reports/7_eco_drc.rpt -droute_end_iter 64 -verbose 1
  set violations [detailed_route_num_drvs]
  puts "route: $violations violations after the ECO routing"
  if {$violations > 0} {
    error "eco: $violations routing violations remain"
  }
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
