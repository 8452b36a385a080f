source flow/common.tcl
set ::clock_tree_built 1
open_stage $build/5_1_groute.odb

# DETAILED ROUTE
# ASAP7 has no antenna rules, so check_antennas runs as a record only.
detailed_route \
  -output_drc $build/reports/5_2_droute_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
check_antennas -report_file $build/reports/5_2_droute_antennas.rpt

set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"
if {$violations > 0} {
  error "route: $violations routing violations remain"
}

# EXTRACTION
# Extraction drops the router's patches, so the database is written first and
# the repair stage works from the SPEF.
save_stage 5_2_droute
extract_to $build/5_2_droute.spef
read_constraints
report_clock_tree 5_2_droute
report_stage 5_2_droute
