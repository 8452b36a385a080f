source flow/common.tcl
open_stage $build/2_floorplan.odb

buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
global_placement -timing_driven -routability_driven -density $place_density

source flow/scan/stitch.tcl

repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

estimate_parasitics -placement
report_stage 3_1_global
save_stage 3_1_global
