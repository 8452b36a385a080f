# SECOND ECO STAGE: EDITS ON ROUTED WIRES, ROUTED ON THE SAME GLOBAL ROUTES
# The first stage (flow/dbf_top_fp2/eco.tcl) ends with the block routed once
# after release 1.0's edits and extracted. This stage makes release 1.0's edits
# of a routed pass on those wires: flavour swaps, hold buffers, and other drives
# for the gates of paths that still miss. It then routes the block again on the
# first pass's global routes. Release 1.0 routes globally afresh in each
# routed pass, and in run repair-1.2c the second fresh route left new setup
# misses down to -38.3 ps on paths that had met. Here only the nets whose pins
# changed get new global routes, the other cells stay where they are, and the
# detailed router follows the old global routes for the rest. Only flavour
# swaps come after that route, since they keep every wire.
source flow/$level/released.tcl
released_eco

set eco_setup_margin 12             ;# ps, as the released swaps on routed wires
set eco_hold_margin 8               ;# ps, hold buffers on routed wires
set eco_slew_limit 180              ;# ps, the drives' target, 20 under the flow's limit

set before [instance_state]
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
pin_access
global_route -start_incremental

# EDITS
speed_up_paths $eco_setup_margin 10 6
slow_down_paths 4 30
set cells [llength [get_cells *]]
if {[sta::worst_slack -min] < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 1
}
puts "eco: [expr {[llength [get_cells *]] - $cells}] hold buffers on routed wires"
if {[sta::worst_slack -max] < $eco_setup_margin} {
  size_up_paths $eco_setup_margin 10
  speed_up_paths $eco_setup_margin 10 6
}
report_worst_slack -max
report_worst_slack -min

# SLEW ON ROUTED WIRES
# The first stage's reroute (run repair-1.2d) ran some nets in the channel
# between the second and third weight macros far round: 133 to 183 um of wire
# for pins 19 to 45 um apart, 33 fF on an x1 driver, and 475.9 ps of slew at SS
# at hold24141/A on its extracted wires. The routes here follow those global
# routes, and sign-off read 59 pins over 250 ps at SS. repair_design chooses
# on wire estimates, which see the pins close together: in a trial on that
# database it left hold24141/A as it was. Here the driver of each net with a
# pin over the flow's limit (200 ps) on the extracted wires, at either corner,
# takes the smallest drive of its own kind and flavour that brings every pin
# of the net, and its own inputs, under the target. A drive is taken only if
# the block's worst setup slack stays at or above the lower of its value
# before and the margin, and the driver's output keeps the hold margin. Where
# no drive reaches the target, the one that lowers the net's worst slew most
# is kept.
proc routed_slew_pins {report} {
  report_check_types -max_slew -violators > $report
  set channel [open $report]
  set pins {}
  foreach line [split [read $channel] \n] {
    if {[string match *VIOLATED* $line]} {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin]} {
        close $channel
        error "eco: slew report line does not parse: $line"
      }
      lappend pins $pin
    }
  }
  close $channel
  return $pins
}

# The worst slew on the net that a driver pin drives, and on the driver's
# inputs. Pins are found again by name, since a replaced cell may give new ones.
proc net_worst_slew {driver_name} {
  set driver [sta::find_pin $driver_name]
  set net [get_nets -of_objects $driver]
  set worst 0.0
  foreach pin [concat [get_pins -of_objects $net] [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc drive_strength {master} {
  regexp {x([0-9p]+)f?_ASAP7} $master -> drive
  return [string map {p .} $drive]
}

proc repair_routed_slew {report limit setup_margin hold_spare} {
  set drivers {}
  foreach name [routed_slew_pins $report] {
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      error "eco: no pin $name, which the slew report names"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "" && $iterm ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1} {
      dict set drivers [get_full_name $driver] 1
    }
  }
  set resized 0
  set left 0
  foreach driver_name [dict keys $drivers] {
    set cell [get_cells -of_objects [sta::find_pin $driver_name]]
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set before [net_worst_slew $driver_name]
    if {$before <= $limit || [regexp {^(ICG|DLL|DHL|TIE)} $master]
        || ![regexp {^([A-Z0-9]+)x[0-9p]+f?_ASAP7_75t_(SL|L|R)$} $master -> kind flavour]} {
      continue
    }
    set floor [expr {min([sta::worst_slack -max], $setup_margin)}]
    set candidates {}
    foreach candidate [get_lib_cells ${kind}x*_ASAP7_75t_$flavour] {
      set other [get_name $candidate]
      if {[drive_strength $other] > [drive_strength $master]} {
        lappend candidates [list $other [drive_strength $other]]
      }
    }
    set best {}
    set best_slew $before
    foreach candidate [lsort -real -index 1 $candidates] {
      set other [lindex $candidate 0]
      replace_cell $name $other
      set slew [net_worst_slew $driver_name]
      if {$slew < $best_slew && [sta::worst_slack -max] >= $floor
          && [get_property [sta::find_pin $driver_name] slack_min] >= $hold_spare} {
        set best $other
        set best_slew $slew
        if {$slew <= $limit} {
          break
        }
      }
    }
    replace_cell $name [expr {$best eq "" ? $master : $best}]
    if {$best ne ""} {
      incr resized
    }
    if {$best_slew > $limit} {
      incr left
    }
    puts [format "eco: slew %s %s to %s, %.1f to %.1f ps" $driver_name $master \
      [expr {$best eq "" ? "unchanged" : $best}] $before $best_slew]
  }
  puts "eco: $resized drivers resized for slew on routed wires, $left nets left over $limit ps"
}

repair_routed_slew $build/reports/7_eco_final_slew.rpt $eco_slew_limit $eco_setup_margin $eco_hold_margin
report_worst_slack -max
report_worst_slack -min

# LEGALIZATION
# Cells that kept their footprint and place are locked while the placer runs,
# so that only new and resized cells move.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [same_footprint [dict get $before $name] [list [[$inst getMaster] getName] [$inst getLocation]]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement {*}$legalize_args
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: [changed_cells $before] cells added, moved or resized"

# ROUTING ON THE FIRST PASS'S GLOBAL ROUTES
# New global routes for the nets that the edits changed, then every signal
# wire again on the global routes, except clock nets whose pins are unchanged.
global_route -end_incremental -congestion_report_file $build/reports/7_eco_final_congestion.rpt
set kept 0
dict for {name pins} [routed_net_pins] {
  set net [[ord::get_db_block] findNet $name]
  if {[$net getSigType] eq "CLOCK" && [dict exists $routed_pins $name] && [dict get $routed_pins $name] eq $pins} {
    incr kept
    continue
  }
  odb::dbWire_destroy [$net getWire]
}
puts "route: wires of $kept clock nets kept (7_eco_final)"
detailed_route -output_drc $build/reports/7_eco_final_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after rerouting (7_eco_final)"
if {$violations > 0} {
  error "route: $violations routing violations remain"
}
extract_routed 7_eco_final

# LAST SWAPS
speed_up_paths $eco_setup_margin 10 6
slow_down_paths 4 30
report_worst_slack -max
report_worst_slack -min
