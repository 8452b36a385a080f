source flow/common.tcl
open_stage $build/1_synth.v

source flow/scan/swap.tcl
source flow/$level/floorplan.tcl

# WELL TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

source flow/$level/grid.tcl

report_design_area
save_stage 2_floorplan
