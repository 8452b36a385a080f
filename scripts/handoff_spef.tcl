# RULES
# The kit's rules hold one model, so the slow, typical and fast parasitics are
# one extraction, as in sign-off. A rules file with more models needs one
# extraction a corner, so the script stops there.
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set file [open $rules]
set models [regexp -all -line {^DensityModel [0-9]+} [read $file]]
close $file
if {$models != 1} {
  puts "handoff: FAIL, $rules holds $models extraction models, not 1"
  exit 1
}

# DATABASE
read_db $::env(ODB)

# Via resistances are the kit's (setRC.tcl), which every flow stage sources and
# the database keeps. Extraction would take a missing one as zero.
foreach layer {V1 V2 V3 V4 V5 V6} {
  if {[[[ord::get_db_tech] findLayer $layer] getResistance] <= 0} {
    puts "handoff: FAIL, $layer has no resistance in $::env(ODB)"
    exit 1
  }
}

# EXTRACTION
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $rules
write_spef $::env(SPEF)
puts "handoff: [file tail $::env(SPEF)] from [file tail $::env(ODB)], model 0 of $rules"
