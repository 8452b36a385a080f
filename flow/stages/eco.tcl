# A metal and placement ECO on the finished database. The block's own eco.tcl
# makes the edit, and only the nets that it touched are routed again.
source flow/common.tcl
set ::clock_tree_built 1
open_stage $build/6_final.odb

# PARASITICS
# Sign-off's extraction when there is one, else the flow's own.
set signoff_spef build/signoff/$level/parasitics
foreach corner {slow fast} {
  set spef $signoff_spef/$corner.spef
  if {![file exists $spef]} {
    set spef $build/6_final.spef
  }
  read_spef -corner $corner $spef
}
report_stage 7_eco_before

# EDIT
set block [ord::get_db_block]
proc snapshot {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}
remove_fillers
set before [snapshot]
global_route -start_incremental
source flow/$level/eco.tcl
detailed_placement {*}$legalize_args
set after [snapshot]

# Nets of every added, resized or moved cell lose their wires.
set touched {}
dict for {name state} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength [dict keys $touched]] nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/7_eco_congestion.rpt

# ROUTE AND FILL
detailed_route -output_drc $build/reports/7_eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "eco: $violations routing violations remain"
}
filler_placement [fill_cells]
global_connect
check_placement -verbose

save_stage 7_eco
write_def $build/7_eco.def
write_verilog $build/7_eco.v
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/7_eco.spef
report_stage 7_eco

exec $::env(PYTHON_EXE) scripts/flow_gds.py \
  --def $build/7_eco.def --top $level --tech $kit/KLayout/asap7.lyt \
  --lef $tech_lef {*}$cell_lefs {*}$macro_lefs \
  --gds {*}$cell_gds {*}$macro_gds \
  --allow-empty $gds_allow_empty \
  --out $build/7_eco.gds >@ stdout 2>@ stderr
