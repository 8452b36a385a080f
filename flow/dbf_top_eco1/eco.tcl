# Release 1.1 on the released top: the saturation count, as a functional ECO.
# The patch (derive_patch.py) names the new cells and the released register
# inputs whose logic changed. Every released cell stays where it is, new cells
# go beside what they connect to, and only the touched nets are routed again.
source flow/common.tcl
source flow/dbf_top_eco1/session_timing.tcl
package require json
package require json::write
set ::clock_tree_built 1
set start $::env(START_DB)
open_stage $start
read_parasitics $::env(START_SPEF)
read_constraints
report_stage 8_eco1_before

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set file [open $::env(PATCH)]
set patch [json::json2dict [read $file]]
close $file

# START STATE
# Placement status of every released cell, so that legalization moves only
# new cells, and the routed pins of every net, to find the touched ones.
remove_fillers
set start_status {}
set start_masters {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
set routed_pins [routed_net_pins]
set start_pins $routed_pins
global_route -start_incremental

# NEW CELLS
# New flip-flops are scan flip-flops of the same drive, as the floorplan
# stage's swap makes them, with SE on the scan enable tree.
set new_insts {}
set created {}
set net_count 0
proc new_net {} {
  global block net_count
  incr net_count
  return [odb::dbNet_create $block eco1_net_$net_count]
}

proc create_cell {entry register} {
  global block db new_insts
  set master_name [dict get $entry master]
  if {$register} {
    if {![regsub {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master_name {SDFHx\1_ASAP7_75t_\2} master_name]} {
      error "eco: new register [dict get $entry name] is a $master_name"
    }
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [dict get $entry name]]
  if {$inst eq "NULL"} {
    error "eco: cannot create [dict get $entry name]"
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
      [$inst findITerm [$mterm getName]] connect [new_net]
    }
  }
  lappend new_insts $inst
  dict set ::created [dict get $entry name] $inst
  return $inst
}

foreach entry [dict get $patch new_registers] {
  create_cell $entry 1
}
foreach entry [dict get $patch new_cells] {
  create_cell $entry 0
}

# The net that a reference of the patch names. A port is taken behind its
# input buffer, so that no new load hangs on a port net.
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: no port $name"
  }
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1} {
    set buffer [lindex $loads 0]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

proc reference_net {ref} {
  global block
  switch [dict get $ref kind] {
    cell - new {
      if {[dict get $ref kind] eq "new"} {
        set inst [dict get $::created [dict get $ref inst]]
      } else {
        set inst [$block findInst [dict get $ref inst]]
      }
      if {$inst eq "NULL"} {
        error "eco: no instance [dict get $ref inst]"
      }
      set iterm [$inst findITerm [dict get $ref pin]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [new_net]
        $iterm connect $net
      }
      return $net
    }
    port {
      return [port_net [dict get $ref name]]
    }
    default {
      error "eco: reference of kind [dict get $ref kind]"
    }
  }
}

# CONNECTIONS
# A new register's clock is left for now. Once it is placed, it takes the
# leaf of a nearby released register of the same clock or clock gate.
set clock_sources {}
foreach entry [concat [dict get $patch new_registers] [dict get $patch new_cells]] {
  set inst [dict get $created [dict get $entry name]]
  dict for {pin ref} [dict get $entry pins] {
    if {$pin eq "CLK" && [dict get $ref kind] eq "port"} {
      dict set clock_sources [$inst getName] [list port [dict get $ref name]]
    } elseif {$pin eq "CLK"} {
      dict set clock_sources [$inst getName] [list gate [dict get $ref inst]]
    } else {
      [$inst findITerm $pin] connect [reference_net $ref]
    }
  }
}

# Released register inputs whose logic changed take the new cone; the old
# cone's cells that then drive nothing are removed.
set old_nets {}
foreach entry [dict get $patch reconnect] {
  set inst [$block findInst [dict get $entry inst]]
  if {$inst eq "NULL"} {
    error "eco: no instance [dict get $entry inst]"
  }
  set iterm [$inst findITerm [dict get $entry pin]]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [reference_net [dict get $entry ref]]
}

proc is_state {inst} {
  return [regexp {^(SDF|DFF|ICG|DHL|DLL|fakeram|dbf_tile)} [[$inst getMaster] getName]]
}

set removed {}
proc sweep {net} {
  global removed
  if {[llength [$net getBTerms]]} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [is_state $driver]} {
    odb::dbNet_destroy $net
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    sweep $input
  }
}
foreach net [lsort -unique $old_nets] {
  sweep $net
}
puts "eco: [llength $new_insts] cells added, [llength $removed] cells of old cones removed"
set file [open $build/8_eco1_removed.txt w]
puts $file [join [lsort $removed] \n]
close $file

# PLACEMENT
# Each new cell goes to the mean place of the cells that it connects to,
# released ones fixed, repeated until the new ones settle. Clock, scan and
# supply nets do not pull.
set scan_en_net [[port_net scan_en] getName]
proc neighbours {inst side} {
  global scan_en_net
  set result {}
  foreach iterm [$inst getITerms] {
    if {($side eq "inputs" && ![$iterm isInputSignal]) || ($side eq "loads" && ![$iterm isOutputSignal])} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || [$net getName] eq $scan_en_net} {
      continue
    }
    if {[llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      # A tile pulls by its pin, not by its centre.
      if {[[[$other getInst] getMaster] isBlock]} {
        lappend result $other
      } else {
        lappend result [$other getInst]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend result $bterm
    }
  }
  return $result
}

proc location {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The saturation flag is registered beside the output port whose handshake
# it samples, and taken again beside the counter, so the first is pulled
# by its inputs only and the second by its loads only.
set pulled_by_inputs {saturation$_SDFF_PN0_}
set pulled_by_loads {u_beam_path.u_registers.saturation_seen$_SDFF_PN0_}

set die [$block getDieArea]
set centre [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
foreach inst $new_insts {
  dict set places [$inst getName] $centre
  set side both
  if {[$inst getName] in $pulled_by_inputs} {
    set side inputs
  } elseif {[$inst getName] in $pulled_by_loads} {
    set side loads
  }
  dict set pulls [$inst getName] [neighbours $inst $side]
}
for {set round 0} {$round < 60} {incr round} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach other [dict get $pulls [$inst getName]] {
      if {[string match *dbInst* $other] && [dict exists $places [$other getName]]} {
        lassign [dict get $places [$other getName]] x y
      } else {
        lassign [location $other] x y
      }
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs]} {
      dict set places [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
foreach inst $new_insts {
  $inst setLocation {*}[dict get $places [$inst getName]]
  $inst setPlacementStatus PLACED
}

# Released cells are locked while the new ones are legalized.
proc lock_released_and_legalize {} {
  global block start_status legalize_args
  foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement {*}$legalize_args
  foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
      $inst setPlacementStatus [dict get $start_status [$inst getName]]
    }
  }
}
lock_released_and_legalize

# CLOCK AND SCAN
# A new register clocked from clk takes the leaf of the nearest released
# register that clk clocks directly. Scan enable comes from the nearest
# buffer of its tree.
proc distance {a b} {
  lassign [location $a] xa ya
  lassign [location $b] xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

# Released registers that a clock net reaches through the tree's buffers.
proc clock_registers {net} {
  set registers {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        # The tree's load cells (clkload*) drive nothing.
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[string match SDF* $master] && [dict exists $::start_status [$inst getName]]} {
        lappend registers $inst
      }
    }
  }
  return $registers
}

# The leaf of the nearest candidate whose net stays within the SDC's fanout
# limit of 24 with the new register on it.
proc nearest_leaf {inst candidates} {
  set best ""
  foreach other $candidates {
    set net [[$other findITerm CLK] getNet]
    if {[llength [$net getITerms]] > 24} {
      continue
    }
    set d [distance $inst $other]
    if {$best eq "" || $d < $best_distance} {
      set best $other
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "eco: no clock leaf with room for [$inst getName]"
  }
  [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
  puts [format "eco: %s clocked from the leaf of %s, %.1f um away" [$inst getName] [$best getName] \
    [expr {$best_distance / double($::dbu)}]]
}

set clk_registers [lmap name [dict get $patch clk_registers] {$block findInst $name}]
dict for {name source} $clock_sources {
  set inst [dict get $created $name]
  lassign $source kind source_name
  if {$kind eq "port" && $source_name eq "clk"} {
    nearest_leaf $inst $clk_registers
  } elseif {$kind eq "gate"} {
    set gate [$block findInst $source_name]
    nearest_leaf $inst [clock_registers [[$gate findITerm GCLK] getNet]]
  } else {
    error "eco: $name is clocked from $kind $source_name"
  }
}

proc tree_nets {port} {
  global block
  set nets [list [[$block findBTerm $port] getNet]]
  set result {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend result $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
          && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return [lrange $result 1 end]
}

proc nearest_tree_net {nets inst} {
  set best ""
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set d [distance $inst [$iterm getInst]]
        if {$best eq "" || $d < $best_distance} {
          set best $net
          set best_distance $d
        }
      }
    }
  }
  return $best
}

set scan_nets [tree_nets scan_en]
set new_registers [lmap entry [dict get $patch new_registers] {dict get $created [dict get $entry name]}]
foreach inst $new_registers {
  [$inst findITerm SE] connect [nearest_tree_net $scan_nets $inst]
}

# Each new register joins the clk chain of the nearest released register
# that is not the last of its chain, right behind it. Every scan flip-flop
# inverts, so the chain file only gains the name.
# The chain file names flip-flops without the database's escapes.
proc chain_inst {name} {
  return [$::block findInst [string map {[ \\[ ] \\]} $name]]
}

set file [open $::env(CHAINS_IN)]
set chains [json::json2dict [read $file]]
close $file
set chain_list [dict get $chains chains]
foreach inst $new_registers {
  set best ""
  set chain_index 0
  foreach chain $chain_list {
    if {[dict get $chain clock] eq "clk"} {
      set flops [dict get $chain flops]
      for {set i 0} {$i < [llength $flops] - 1} {incr i} {
        set other [chain_inst [lindex $flops $i]]
        set d [distance $inst $other]
        if {$best eq "" || $d < $best_distance} {
          set best [list $chain_index $i]
          set best_distance $d
        }
      }
    }
    incr chain_index
  }
  lassign $best chain_index i
  set chain [lindex $chain_list $chain_index]
  set flops [dict get $chain flops]
  set previous [chain_inst [lindex $flops $i]]
  set next [chain_inst [lindex $flops [expr {$i + 1}]]]
  # The new register goes right ahead of the next one's SI, behind any hold
  # buffer on the shift path, which then keeps its load.
  set next_net [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $next_net
  dict set chain flops [linsert $flops [expr {$i + 1}] [string map {\\ {}} [$inst getName]]]
  dict set chain length [expr {[dict get $chain length] + 1}]
  lset chain_list $chain_index $chain
  puts "eco: [$inst getName] stitched behind [$previous getName] in [dict get $chain scan_in]"
}
set file [open $::env(CHAINS_OUT) w]
puts $file "\{\"cell_inverts\": true, \"chains\": \["
set first 1
foreach chain $chain_list {
  if {!$first} {
    puts $file ","
  }
  set first 0
  set names [join [lmap name [dict get $chain flops] {json::write string $name}] ", "]
  puts -nonewline $file [format "\{\"scan_in\": \"%s\", \"scan_out\": \"%s\", \"clock\": \"%s\", \"length\": %d, \"flops\": \[%s\]\}" \
    [dict get $chain scan_in] [dict get $chain scan_out] [dict get $chain clock] [dict get $chain length] $names]
}
puts $file "\]\}"
close $file
global_connect

# NEW NETS
# New nets get buffers and sizes for slew, capacitance and wire length on
# placement estimates. Released nets that gained no pin are kept out of the
# repair. A released cell that the repair resized goes back to its own
# master, because it no longer fits among the locked cells; the buffers stay.
# A swap to another flavour of the same layout is kept.
# The smaller buffers are barred as in the released ECO (run top-5), and the
# new buffers are legalized with the released cells locked.
proc freeze_released {value} {
  global block start_pins
  set nets 0
  dict for {name pins} [routed_net_pins] {
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq $pins} {
      [$block findNet $name] setDoNotTouch $value
      incr nets
    }
  }
  return $nets
}

proc restore_released_masters {} {
  global block start_masters
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_masters $name]
        && [footprint [[$inst getMaster] getName]] ne [footprint [dict get $start_masters $name]]} {
      replace_cell $name [dict get $start_masters $name]
      incr restored
    }
  }
  return $restored
}

set frozen_nets [freeze_released 1]
puts "eco: $frozen_nets unchanged nets kept out of repair"
estimate_parasitics -placement
set cells [llength [$block getInsts]]
set weak_buffers [get_lib_cells {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_* BUFx4_ASAP7_75t_*}]
set_dont_use $weak_buffers
repair_design -slew_margin 20 -cap_margin 10 -max_wire_length 120
unset_dont_use $weak_buffers
puts "eco: [expr {[llength [$block getInsts]] - $cells}] buffers added for the new nets, [restore_released_masters] released cells kept their size"
lock_released_and_legalize

# The new paths are repaired for setup and hold on the same estimates, so
# that the routed block seldom needs a second route.
estimate_parasitics -placement
set cells [llength [$block getInsts]]
repair_timing -setup -setup_margin 15 -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1
puts "eco: [expr {[llength [$block getInsts]] - $cells}] buffers added for timing, [restore_released_masters] released cells kept their size"
lock_released_and_legalize

# LEGAL PLACES
foreach inst $new_insts {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "eco: [$inst getName] is not placed"
  }
}
check_placement -verbose

freeze_released 0

# ROUTING
# Only nets whose pins changed lose their wires. The detailed router keeps
# the wires of every other net through its first iterations.
proc route_touched {name} {
  global block routed_pins build
  set touched 0
  dict for {net_name pins} [routed_net_pins] {
    if {![dict exists $routed_pins $net_name] || [dict get $routed_pins $net_name] ne $pins} {
      set net [$block findNet $net_name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  puts "eco: $touched nets touched ($name)"
  global_route -end_incremental -congestion_report_file $build/reports/${name}_congestion.rpt
  detailed_route -output_drc $build/reports/${name}_drc.rpt -droute_end_iter 64 -verbose 1
  set violations [detailed_route_num_drvs]
  puts "route: $violations violations after the ECO routing ($name)"
  if {$violations > 0} {
    error "route: $violations routing violations remain"
  }
  set routed_pins [routed_net_pins]
}
route_touched 8_eco1_route

# REPAIR ON ROUTED WIRES
# Where the extracted wires leave a setup or hold miss, the new and changed
# nets are repaired once more on them, as before routing, and the touched
# nets are routed again.
set figures [eco_session_timing 8_eco1_route]

# SLEW ON ROUTED WIRES
# A released driver that the patch left with a new load far away can pass
# sign-off's slew limit once routed: run eco1-4 read 261.3 ps at
# eco1__26857_/A2 behind _26930_, an LVT AO221x1 40 um away, against 250 ps.
# The driver of each touched net whose slowest pin reads over the limit at
# SS goes to its SLVT twin, which has the same layout, so no wire changes
# (on eco1-4's database: 227.2 ps at that pin). A driver with little hold
# slack keeps its flavour and is named. Buffers beside such drivers, tried
# in run eco1-5, cost 123 ps of setup and a second route.
proc worst_touched_slews {} {
  global block start_pins
  set result {}
  dict for {name pins} [routed_net_pins] {
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq $pins} {
      continue
    }
    set worst 0.0
    set driver ""
    foreach iterm [[$block findNet $name] getITerms] {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
      if {[$iterm isOutputSignal]} {
        set driver $pin
      }
    }
    dict set result $name [list $worst $driver]
  }
  return $result
}

proc strengthen_slow_drivers {limit hold_spare} {
  set swapped 0
  dict for {name entry} [worst_touched_slews] {
    lassign $entry worst driver
    if {$worst <= $limit || $driver eq ""} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {![regexp {^(.*_ASAP7_75t)_(L|R)$} $master -> base]} {
      puts [format "eco: %s reads %.1f ps, and its driver %s is already SLVT" $name $worst [get_full_name $cell]]
      continue
    }
    if {[get_property $driver slack_min] < $hold_spare} {
      puts [format "eco: %s reads %.1f ps, and its driver %s has under %.0f ps of hold slack" $name $worst [get_full_name $cell] $hold_spare]
      continue
    }
    replace_cell [get_full_name $cell] ${base}_SL
    puts [format "eco: %s reads %.1f ps at SS, its driver %s goes from %s to SLVT" $name $worst [get_full_name $cell] $master]
    incr swapped
  }
  return $swapped
}

proc report_touched_slew {name} {
  set worst 0.0
  set where ""
  dict for {net entry} [worst_touched_slews] {
    if {[lindex $entry 0] > $worst} {
      set worst [lindex $entry 0]
      set where $net
    }
  }
  puts [format "eco: worst slew on touched nets %.1f ps at SS (%s, net %s)" $worst $name $where]
}

report_touched_slew 8_eco1_route
set strengthened [strengthen_slow_drivers 230.0 10.0]
puts "eco: $strengthened drivers to SLVT for slew"
if {$strengthened} {
  report_touched_slew "8_eco1_route, after the swaps"
  dict set figures slow [list [worst_path_slack slow max] [worst_path_slack slow min]]
  dict set figures fast [list [worst_path_slack fast max] [worst_path_slack fast min]]
  puts [format "eco: after the slew swaps, setup %.2f ps at SS, hold %.2f ps at SS and %.2f ps at FF" \
    [lindex [dict get $figures slow] 0] [lindex [dict get $figures slow] 1] [lindex [dict get $figures fast] 1]]
}

# A setup miss is first met by flavour swaps, which keep every wire: each
# LVT or RVT cell on a path under the margin at SS goes to SLVT, unless its
# hold slack is short.
proc speed_up_paths {margin hold_spare} {
  set swapped 0
  for {set round 0} {$round < 4} {incr round} {
    # A swap, or a query in the other direction, invalidates the paths
    # found, so their output pins are taken by name first.
    set pins {}
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 50 -endpoint_path_count 1 -slack_max $margin] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
          lappend pins [get_full_name $pin]
        }
      }
    }
    set cells {}
    foreach name [lsort -unique $pins] {
      set pin [sta::find_pin $name]
      if {[get_property $pin slack_min] < $hold_spare} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(.*_ASAP7_75t)_(L|R)$} [get_property $cell ref_name] -> base]} {
        dict set cells [get_full_name $cell] ${base}_SL
      }
    }
    dict for {name master} $cells {
      replace_cell $name $master
    }
    incr swapped [dict size $cells]
    if {![dict size $cells]} {
      break
    }
  }
  return $swapped
}
if {[lindex [dict get $figures slow] 0] < 3.0} {
  puts "eco: [speed_up_paths 3.0 10.0] cells to SLVT on paths under 3 ps"
  dict set figures slow [list [worst_path_slack slow max] [worst_path_slack slow min]]
  dict set figures fast [list [worst_path_slack fast max] [worst_path_slack fast min]]
  puts [format "eco: after the swaps, setup %.2f ps at SS, hold %.2f ps at SS and %.2f ps at FF" \
    [lindex [dict get $figures slow] 0] [lindex [dict get $figures slow] 1] [lindex [dict get $figures fast] 1]]
}

set worst_setup [lindex [dict get $figures slow] 0]
set worst_hold [expr {min([lindex [dict get $figures slow] 1], [lindex [dict get $figures fast] 1])}]
if {$worst_setup < 0 || $worst_hold < 0} {
  set cells [llength [$block getInsts]]
  global_route -start_incremental
  freeze_released 1
  set_dont_use $weak_buffers
  repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 120
  unset_dont_use $weak_buffers
  repair_timing -setup -setup_margin 5 -skip_pin_swap
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1
  freeze_released 0
  puts "eco: [expr {[llength [$block getInsts]] - $cells}] buffers added on routed wires, [restore_released_masters] released cells kept their size"
  lock_released_and_legalize
  route_touched 8_eco1_repair
}

# FILL
filler_placement [fill_cells]
global_connect
check_placement -verbose

# TIMING ON EXTRACTED WIRES
set figures [eco_session_timing 8_eco1]
report_touched_slew 8_eco1

# FINAL VIEWS
save_stage 8_eco1
write_def $build/8_eco1.def
write_verilog $build/8_eco1.v
write_verilog -include_pwr_gnd $build/8_eco1_pg.v
write_sdc -no_timestamp $build/8_eco1.sdc
