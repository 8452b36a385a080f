# SESSION TIMING
# OpenSTA updates its worst slack and TNS record from stored required times,
# and after the routed pass's swaps an endpoint below the levels that the
# hold queries had searched kept a required time of zero. In the closure run
# the session read -1515.65 ps (u_beam_path.held_index[1]/D, 1515.65 ps of
# arrival) while its paths and the extraction stage read +13.0 ps. Reading
# the parasitics back drops every arrival and that record, and the result is
# checked against the worst path ends, which compute their own required times.
proc eco_session_timing {name} {
  # A net without wires is missing from the SPEF and would time as ideal.
  set unwired {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unwired [$net getName]
    }
  }
  if {[llength $unwired]} {
    error "eco: $name has [llength $unwired] signal nets without wires ([lrange $unwired 0 4]), route it before reading its timing"
  }

  # EXTRACTION
  # The copy is extracted in a session of its own, because extract_parasitics
  # orders every wire again and drops the router's patches (run top-6).
  set odb $::build/${name}_timing.odb
  set spef $::build/${name}_timing.spef
  set script_file $::build/${name}_timing_extract.tcl
  write_db $odb
  set script [open $script_file w]
  puts $script [join [list \
    "source flow/common.tcl" \
    "read_db $odb" \
    "extract_parasitics -ext_model_file $::kit/rcx_patterns.rules" \
    "write_spef $spef"] \n]
  close $script
  file delete $spef
  exec env LEVEL=$::level BUILD_DIR=$::build NUM_CORES=$::env(NUM_CORES) openroad -no_init -no_splash -exit \
    -threads $::env(NUM_CORES) $script_file > $::build/logs/${name}_timing_extract.log 2>@1
  if {![file exists $spef]} {
    error "eco: no SPEF from the extraction of $odb"
  }

  # FULL SEARCH
  read_parasitics $spef
  read_constraints
  set figures {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    foreach {kind slack} [list max $setup min $hold] {
      set path_slack [worst_path_slack $corner $kind]
      if {abs($path_slack - $slack) > 0.05} {
        error [format "eco: %s %s %s slack %.2f ps, but its worst path reads %.2f ps" $name $corner $kind $slack $path_slack]
      }
    }
    puts [format "eco: %s %s setup %.2f hold %.2f ps" $name $corner $setup $hold]
    dict set figures $corner [list $setup $hold]
  }
  return $figures
}

# Worst slack over the path groups of one corner, in ps.
proc worst_path_slack {corner kind} {
  set worst ""
  foreach path [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "eco: no $kind paths at $corner"
  }
  return $worst
}
