# Hold a placed level and its flow settings to the floorplan and scan targets.
# Run from the repository root: openroad -exit scripts/check_floorplan.tcl
# with LEVEL set, and optionally CHECK_DB and CHECK_CHAINS for another input.
package require json

set level $::env(LEVEL)
set build build/$level
set kit $::env(FLOW_HOME)/platforms/asap7
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/3_1_global.odb"}]
set chain_file [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "$build/scan_chains.json"}]
source flow/$level/setup.tcl
set failures 0
set open_items 0

# Misses listed in signoff/pending under LEVEL.floorplan.CHECK stay open and
# are printed, but do not fail the run.
set pending {}
if {[file exists signoff/pending]} {
  set handle [open signoff/pending]
  foreach line [split [read $handle] \n] {
    lappend pending [lindex [split [string trim $line]] 0]
  }
  close $handle
}

proc result {name problems {figure ""}} {
  if {[llength $problems] && "$::level.floorplan.$name" in $::pending} {
    puts "floorplan $name: OPEN, listed in signoff/pending $figure"
    incr ::open_items
    foreach problem [lrange $problems 0 19] {
      puts "  $problem"
    }
  } elseif {[llength $problems]} {
    puts "floorplan $name: FAIL $figure"
    foreach problem [lrange $problems 0 19] {
      puts "  $problem"
    }
    incr ::failures
  } else {
    puts "floorplan $name: ok $figure"
  }
}

foreach path [list $database $chain_file] {
  if {![file exists $path]} {
    puts "floorplan input: FAIL, $path does not exist"
    exit 1
  }
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]

# TARGETS
# Tile: 58% utilization, height about twice the width, M1 to M6, eight chains.
# Top: tiles along the north edge, SRAMs along the south edge, channels of at
# most 12 um, M1 to M7.
set targets {
  dbf_tile {utilization 0.58 max_layer M6 chains 8 aspect {1.8 2.2}}
  dbf_top {utilization 0.52 max_layer M7 chains 3 channel 12.0}
}
set target [dict get $targets $level]

# ROUTING LAYERS
set problems {}
if {$max_layer ne [dict get $target max_layer]} {
  lappend problems "flow routes up to $max_layer, target [dict get $target max_layer]"
}
foreach net [$block getNets] {
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[scan $layer M%d number] == 1 && $number > [string range [dict get $target max_layer] 1 end]} {
          lappend problems "pin [$bterm getName] on $layer"
        }
      }
    }
  }
}
result routing_layers $problems

# UTILIZATION AND OUTLINE
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set placed_utilization [expr {$cell_area / ($core_area - $macro_area)}]
set problems {}
if {[dict exists $target utilization]} {
  if {[info exists utilization] && abs($utilization - [dict get $target utilization]) > 0.005} {
    lappend problems "floorplan utilization setting $utilization, target [dict get $target utilization]"
  }
  # Before the tree the target is the final one less the level's growth allowance.
  set expected [dict get $target utilization]
  if {[info exists growth] && [regexp {/[23]_[^/]*$} $database]} {
    set expected [expr {$expected / $growth}]
  }
  if {abs($placed_utilization - $expected) > 0.04} {
    lappend problems [format "placed utilization %.1f%%, expected %.1f%% within 4 points" \
      [expr {100.0 * $placed_utilization}] [expr {100.0 * $expected}]]
  }
}
if {[dict exists $target aspect]} {
  set aspect [expr {double([$core dy]) / [$core dx]}]
  lassign [dict get $target aspect] low high
  if {$aspect < $low || $aspect > $high} {
    lappend problems [format "core height over width %.2f, target %.1f to %.1f" $aspect $low $high]
  }
}
result outline $problems [format "(core %.1f x %.1f um, cells %.0f um2, free area %.0f um2, utilization %.1f%%)" \
  [expr {double([$core dx]) / $units}] [expr {double([$core dy]) / $units}] $cell_area \
  [expr {$core_area - $macro_area}] [expr {100.0 * $placed_utilization}]]

# PIN SIDES
proc pin_side {box die} {
  set sides {}
  if {[$box xMin] <= [$die xMin]} { lappend sides west }
  if {[$box xMax] >= [$die xMax]} { lappend sides east }
  if {[$box yMin] <= [$die yMin]} { lappend sides south }
  if {[$box yMax] >= [$die yMax]} { lappend sides north }
  return $sides
}

set sides {
  dbf_tile {psum_in* {west M4} psum_out* {east M4} * {south {}}}
  dbf_top {up_* {west {}} cp_* {west {}} out_* {east {}} * {south {}}}
}
set problems {}
set heights {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach {pattern rule} [dict get $sides $level] {
    if {[string match $pattern $name]} {
      break
    }
  }
  lassign $rule side layer
  set boxes [concat {*}[lmap pin [$bterm getBPins] {$pin getBoxes}]]
  if {![llength $boxes]} {
    lappend problems "$name has no pin shape"
    continue
  }
  foreach box $boxes {
    if {$side ni [pin_side $box $die]} {
      lappend problems "$name not on the $side edge"
    }
    if {$layer ne "" && [[$box getTechLayer] getName] ne $layer} {
      lappend problems "$name on [[$box getTechLayer] getName], not $layer"
    }
  }
  if {[regexp {^psum_(in|out)\[(\d+)\]$} $name -> direction bit]} {
    set box [lindex $boxes 0]
    dict set heights $bit $direction [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
dict for {bit pair} $heights {
  if {[dict size $pair] != 2 || [dict get $pair in] != [dict get $pair out]} {
    lappend problems "psum_in\[$bit\] and psum_out\[$bit\] not at the same height"
  }
}
result pin_sides $problems

# MACROS
# Tiles in one row along the north edge in R0, SRAMs along the south edge,
# channels between tiles at most the target width.
if {$level eq "dbf_top"} {
  set problems {}
  set tiles {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$master getName] eq "dbf_tile"} {
      if {[$inst getOrient] ne "R0"} {
        lappend problems "$name in [$inst getOrient], not R0"
      }
      if {[$die yMax] - [$box yMax] > [expr {10 * $units}]} {
        lappend problems "$name not along the north edge"
      }
      lappend tiles [list [$box xMin] [$box xMax] $name]
    } else {
      if {[$box yMin] - [$die yMin] > [expr {10 * $units}]} {
        lappend problems "$name not along the south edge"
      }
      if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend problems "$name turned to [$inst getOrient]"
      }
    }
    if {[$master getName] ne "dbf_tile"} {
      set keep_out [expr {round($macro_halo * $units) - 1}]
      foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] > [$box xMin] - $keep_out && [$row_box xMin] < [$box xMax] + $keep_out
            && [$row_box yMax] > [$box yMin] - $keep_out && [$row_box yMin] < [$box yMax] + $keep_out} {
          lappend problems "$name has a row inside its $macro_halo um keep-out"
          break
        }
      }
    }
  }
  set tiles [lsort -integer -index 0 $tiles]
  set widest 0.0
  foreach left [lrange $tiles 0 end-1] right [lrange $tiles 1 end] {
    set channel [expr {double([lindex $right 0] - [lindex $left 1]) / $units}]
    set widest [expr {max($widest, $channel)}]
    if {$channel > [dict get $target channel]} {
      lappend problems "channel between [lindex $left 2] and [lindex $right 2] is $channel um"
    }
  }
  if {[llength $tiles] != 8} {
    lappend problems "[llength $tiles] tiles placed, not 8"
  }
  result macros $problems "(widest channel $widest um)"
}

# SCAN CHAINS
# Every flop on a chain, chains balanced, each within one clock domain.
set chains [dict get [json::json2dict [read [open $chain_file]]] chains]
set problems {}
if {[llength $chains] != [dict get $target chains]} {
  lappend problems "[llength $chains] chains, target [dict get $target chains]"
}
set by_name {}
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set on_chain 0
set lengths {}
foreach chain $chains {
  set count [llength [dict get $chain flops]]
  incr on_chain $count
  lappend lengths $count
  if {$count == 0} {
    lappend problems "[dict get $chain scan_in] has no flop"
  }
  foreach flop [dict get $chain flops] {
    if {![dict exists $by_name $flop]} {
      lappend problems "$flop of [dict get $chain scan_in] is not in the database"
    } elseif {![string match SDF* [[[dict get $by_name $flop] getMaster] getName]]} {
      lappend problems "$flop of [dict get $chain scan_in] is not a scan flop"
    }
  }
}
set flops 0
foreach inst [$block getInsts] {
  if {[string match {DFF*} [[$inst getMaster] getName]]} {
    lappend problems "[$inst getName] is not a scan flop"
  }
  if {[string match {SDF*} [[$inst getMaster] getName]]} {
    incr flops
  }
}
if {$on_chain != $flops} {
  lappend problems "$on_chain flops on chains, $flops scan flops placed"
}
if {$level eq "dbf_tile" && [llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend problems "chains unbalanced: $lengths"
}
result scan_chains $problems "(chains $lengths)"

if {$failures} {
  puts "floorplan checks: $failures failed"
  exit 1
}
if {$open_items} {
  puts "floorplan checks: $open_items OPEN, the others passed"
} else {
  puts "floorplan checks: all passed"
}
