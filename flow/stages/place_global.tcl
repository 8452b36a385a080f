source flow/common.tcl
open_stage $build/2_floorplan.odb

# PORT BUFFERS
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# GLOBAL PLACEMENT
# The placer's own repair stays virtual. Kept, its buffers grew the tile from 59%
# to 67% utilization before the tree, and global routing then did not converge.
global_placement -timing_driven -routability_driven -density $place_density \
  -keep_resize_below_overflow 0

# SCAN CHAINS
source flow/scan/stitch.tcl

# TIE CELLS
repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]
global_connect

estimate_parasitics -placement
report_stage 3_1_global
save_stage 3_1_global
