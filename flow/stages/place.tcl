source flow/common.tcl
open_stage $build/3_1_global.odb

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# SETUP REPAIR
# The tree is not built yet, so only setup is repaired here.
detailed_placement {*}$legalize_args
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp

# LEGALIZATION
detailed_placement {*}$legalize_args
improve_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
