# ROUTING AFTER AN EDIT ON A ROUTED BLOCK
# reroute_all (flow/common.tcl) takes up every signal wire before it routes the
# block again, the clock tree's too. In run top-8 the top's ECO rerouted the
# tile clock trunk that way: its west half (tile_clock_0) came back with
# 29.6 fF of wire against 22.5 fF on the east half, tiles 0 to 3 were clocked
# 27 ps after tiles 4 to 7, and flat clock skew read 101.4 ps against 100.
# Here a clock net keeps its wires when its pins are the ones it had at the
# state taken before the edit; every other signal wire is taken up as before.
# Incremental routing of all unchanged nets stalled after an ECO at the tile
# (run tile-3), so signal nets are still routed whole. The detailed router
# leaves a net that already has wires out of its first pass and rips it up only
# where a violation lies. The routing steps are reroute_all's; that procedure
# is part of every stage's inputs, so it stays as it is until the flow is next
# run from synthesis.

# Pins of each routed net: instance, pin, footprint (the cell without its
# flavour, which a swap keeps), place and orientation, and the ports.
proc routed_net_pins {} {
  set state {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] $footprint \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

# Takes up every signal wire but those of clock nets whose pins match the
# state before the edit (routed_net_pins), and routes the block.
proc reroute_keeping_clocks {report before} {
  set kept 0
  set taken 0
  dict for {name pins} [routed_net_pins] {
    set net [[ord::get_db_block] findNet $name]
    if {[$net getSigType] eq "CLOCK" && [dict exists $before $name] && [dict get $before $name] eq $pins} {
      incr kept
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      incr taken
    }
    odb::dbWire_destroy [$net getWire]
  }
  puts "route: wires of $kept clock nets kept, $taken changed clock nets rerouted ($report)"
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
