# THE RELEASED ECO IN TWO STAGES
# Release 1.2 runs release 1.0's ECO (flow/dbf_top_released/eco.tcl, which
# defines its procedures and then calls them) in two stages with a database
# each. The first stage evaluates that file up to its first routed pass and
# routes and extracts the block once; the second defines only its procedures
# and makes the edits of the routed passes itself (flow/dbf_top_fp2/eco_final.tcl).

# The released file's top-level commands, in order and at global level, up to
# the first one equal to stop; with stop empty, only its proc commands.
proc released_eco {{stop {}}} {
  set file [open flow/dbf_top_released/eco.tcl]
  set text [read $file]
  close $file
  set command ""
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    set trimmed [string trim $command]
    set command ""
    if {$stop ne "" && $trimmed eq $stop} {
      return
    }
    if {$stop eq "" && ![regexp {^proc\s} $trimmed]} {
      continue
    }
    uplevel #0 $trimmed
  }
  if {$stop ne ""} {
    error "eco: the released ECO has no command \"$stop\""
  }
}

# ROUTED DATABASE AND ITS PARASITICS
# As release 1.0's routed pass: the routed block is saved as NAME_routed.odb
# and extracted in a session of its own on that copy, since extract_parasitics
# orders every wire again and drops the router's patches. The session then
# times the block on the extracted SPEF.
proc extract_routed {name} {
  write_db $::build/${name}_routed.odb
  set script [open $::build/${name}_routed_extract.tcl w]
  puts $script [join [list \
    "source flow/common.tcl" \
    "read_db $::build/${name}_routed.odb" \
    "extract_parasitics -ext_model_file $::kit/rcx_patterns.rules" \
    "write_spef $::build/${name}_routed.spef"] \n]
  close $script
  exec env LEVEL=$::level BUILD_DIR=$::build NUM_CORES=$::env(NUM_CORES) openroad -no_init -no_splash -exit \
    -threads $::env(NUM_CORES) $::build/${name}_routed_extract.tcl > $::build/logs/${name}_routed_extract.log 2>@1
  read_parasitics $::build/${name}_routed.spef
  read_constraints
  report_worst_slack -max
  report_worst_slack -min
}
