# SESSION
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set kit $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(NUM_CORES)
file mkdir $build/reports

# KIT FILES
set tech_lef $kit/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set cell_gds [list \
  $kit/gds/asap7sc7p5t_28_L_220121a.gds \
  $kit/gds/asap7sc7p5t_28_R_220121a.gds \
  $kit/gds/asap7sc7p5t_28_SL_220121a.gds]
set corner_code {slow SS typical TT fast FF}

# Cell libraries of one corner, every flavour.
proc cell_libs {corner} {
  set code [dict get $::corner_code $corner]
  set dir $::kit/lib/NLDM
  set libs {}
  foreach vt {LVT RVT SLVT} {
    lappend libs \
      $dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz \
      $dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  return $libs
}

# BLOCK SETTINGS
# A level with large macros may give legalization a longer reach (legalize_args).
set legalize_args {}
source flow/$level/setup.tcl

# Liberty for every corner named, kit cells first, then the block's macros.
proc read_corners {corners} {
  source $::kit/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [cell_libs $corner] {
      read_liberty -corner $corner $lib
    }
    foreach lib [dict get $::macro_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Parasitic estimates before extraction. The kit's clock wire figure (51 ohm/um)
# is replaced by M5, where the tree is routed.
proc set_estimates {} {
  source $::kit/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Stages after the tree set clock_tree_built first, so that the port budgets
# count from the propagated clocks.
proc read_constraints {} {
  set ::flow_free_scan_en 1
  read_sdc $::sdc
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Open a stage's input: the netlist for the first physical stage, a database after it.
proc open_stage {input {corners {slow fast}}} {
  read_corners $corners
  if {[file extension $input] eq ".v"} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
      read_lef $lef
    }
    read_verilog $input
    link_design $::level
  } else {
    read_db $input
    set_routing_layers -signal $::min_layer-$::max_layer -clock $::clock_layers
  }
  read_constraints
  set_estimates
  set_dont_use $::dont_use
}

# A SPEF at both corners of the session.
proc read_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# The block is extracted into a SPEF, which is read back, because the session
# times only the parasitics that it reads.
proc extract_to {spef} {
  extract_parasitics -ext_model_file $::kit/rcx_patterns.rules
  write_spef $spef
  read_parasitics $spef
}

# Fill and decap of every flavour, because each flavour in use needs fill of
# its own implant.
proc fill_cells {} {
  set cells {}
  foreach vt {L R SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend cells ${size}_ASAP7_75t_$vt
    }
  }
  return $cells
}

# Cells added by repair, the tree or scan join the supplies before each write.
proc save_stage {name} {
  global_connect
  write_db $::build/$name.odb
}

# ROUTED EDITS
# Master and place of every instance, to find what an edit changed.
proc instance_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}

# The kit's flavours of a cell share one layout but for the implant, so a
# swap between them in place keeps every wire.
proc footprint {master} {
  return [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]
}

proc same_footprint {before after} {
  lassign $before master_before location_before
  lassign $after master_after location_after
  return [expr {[footprint $master_before] eq [footprint $master_after] && $location_before eq $location_after}]
}

# SLVT cells go back to LVT, most slack first, while the path through each
# keeps the margin at the slow corner, until the share of SLVT reaches the goal.
proc recover_slvt {goal margin} {
  set block [ord::get_db_block]
  set total 0
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isFiller] || [string match TAPCELL* $master] || [string match DECAP* $master]} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL $master]} {
      set slack [worst_pin_slack $inst]
      lappend candidates [list $slack [$inst getName] $master]
    }
  }
  set slvt [llength $candidates]
  set swapped 0
  foreach entry [lsort -real -decreasing -index 0 $candidates] {
    lassign $entry slack name master
    if {$slvt <= $goal * $total || $slack < $margin} {
      break
    }
    set lvt [regsub {_SL$} $master {_L}]
    replace_cell $name $lvt
    set inst [$block findInst $name]
    if {[worst_pin_slack $inst] < $margin} {
      replace_cell $name $master
      continue
    }
    incr slvt -1
    incr swapped
  }
  puts [format "vt: %d cells back to LVT, SLVT %d of %d (%.1f%%)" $swapped $slvt $total [expr {100.0 * $slvt / $total}]]
}

# Worst setup slack through an instance's pins, in ps.
proc worst_pin_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Cells added, moved or resized since the state taken before an edit.
proc changed_cells {before} {
  set changed 0
  dict for {name state} [instance_state] {
    if {![dict exists $before $name] || ![same_footprint [dict get $before $name] $state]} {
      incr changed
    }
  }
  return $changed
}

# Pins of each routed net: instance, pin, footprint, place and orientation,
# and the ports.
proc routed_net_pins {} {
  set state {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [footprint [[$inst getMaster] getName]] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

# Every signal wire is taken up and the block is routed again, but a clock net
# whose pins are those in keep (routed_net_pins before an edit) keeps its wires.
# Incremental routing of a routed block stopped with GRT-0232 after repair, and
# stalled at about 560 violations after an ECO (run tile-3). A rerouted clock
# trunk came back unbalanced, tiles 0 to 3 clocked 27 ps after tiles 4 to 7
# (run top-8).
proc reroute {report {keep {}}} {
  set kept 0
  set taken 0
  dict for {name pins} [routed_net_pins] {
    set net [[ord::get_db_block] findNet $name]
    if {[$net getSigType] eq "CLOCK" && [dict exists $keep $name] && [dict get $keep $name] eq $pins} {
      incr kept
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      incr taken
    }
    odb::dbWire_destroy [$net getWire]
  }
  puts "route: wires of $kept clock nets kept, $taken clock nets rerouted ($report)"

  set_global_routing_layer_adjustment $::min_layer-$::max_layer 0.25
  pin_access
  global_route -congestion_report_file $::build/reports/${report}_congestion.rpt
  detailed_route -output_drc $::build/reports/${report}_drc.rpt -droute_end_iter 64 -verbose 1
  set violations [detailed_route_num_drvs]
  puts "route: $violations violations after rerouting ($report)"
  if {$violations > 0} {
    error "route: $violations routing violations remain"
  }
}

source flow/reports.tcl
