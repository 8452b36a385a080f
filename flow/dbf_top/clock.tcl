# CLOCK TREE
# One tree from the south clock pin to the tile clock pins and the top's
# registers. Wires are estimated on M5 (set_estimates), where the trunk runs.
# The tree builder would put the SRAMs on the macro tree with the tiles, well
# ahead of the registers, so their clock pins are taken off the clock net
# first and hung on the register tree after it is built.
proc build_clock_tree {} {
  set sram_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::sram_masters} {
      continue
    }
    set pin [$inst findITerm clk]
    lappend sram_clocks $inst [$pin getNet]
    $pin disconnect
  }

  clock_tree_synthesis \
    -root_buf $::clock_root_buffer \
    -buf_list $::clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 40 \
    -repair_clock_nets

  set index 0
  foreach {inst root_net} $sram_clocks {
    hang_sram_clock $inst $root_net $index
    incr index
  }

  trim_register_delay
}

# Buffers of the tree that drive registers directly.
proc clock_leaves {root_net} {
  set leaves {}
  set pending [list $root_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match INV* $master]} {
        continue
      }
      # Dummy loads of the tree builder have no output net.
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} {
        continue
      }
      foreach load [$out getITerms] {
        if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
          lappend leaves $inst
          break
        }
      }
      lappend pending $out
    }
  }
  return $leaves
}

proc input_driver {inst} {
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin gets a buffer of its own, fed from the tree two buffer
# levels above the register leaf nearest to it. Leaving out those two levels
# and adding one buffer clocks the SRAM about 40 to 60 ps ahead of its
# registers, which covers its hold time.
proc hang_sram_clock {inst root_net index} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name [$inst getName]
  set leaves [clock_leaves $root_net]
  if {![llength $leaves]} {
    error "clock: no register leaf on [$root_net getName] for $name"
  }
  set pin_box [[$inst findITerm clk] getBBox]
  set x [$pin_box xMin]
  set y [$pin_box yMin]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed_buffer [input_driver $best]
  if {$feed_buffer eq "" || ![string match BUF* [[$feed_buffer getMaster] getName]]} {
    error "clock: no buffer drives leaf [$best getName] for $name"
  }
  set feed [[$feed_buffer findITerm A] getNet]

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::sram_clock_buffer] sram_clock_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s on %s through sram_clock_%d, leaf %s %.1f um away" $name [$feed getName] \
    $index [$best getName] [expr {double($best_distance) / $dbu}]]
}

# REGISTERS AGAINST THE TILES
# The tree builder delays the register tree to meet the insertion that the tile
# view gives at its clock pin, and overshoots it. The top's registers must meet
# the tile registers, that is the tile pin's arrival plus the middle of the
# view's insertion range, so delay buffers come off the head of the register
# tree while their delay fits within the gap.
proc tile_insertion {} {
  set file [open [lindex [dict get $::macro_libs slow] 0]]
  set text [read $file]
  close $file
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $type;\[^v\]*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
      error "clock: no $type in the tile view"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc trim_register_delay {} {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set registers {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend registers $pin
    }
  }
  set tiles [get_pins -of_objects [get_cells -filter "ref_name == dbf_tile"] -filter "name == clk"]
  set gap [expr {[mean_arrival $registers] - [mean_arrival $tiles] - [tile_insertion]}]
  puts [format "clock: top registers %.1f ps after the tile registers" $gap]

  set head [$block findInst clkbuf_regs_0_clk]
  if {$head eq "NULL"} {
    return
  }
  set removed 0.0
  while {1} {
    set buffer [input_driver $head]
    if {$buffer eq "" || ![string match delaybuf* [$buffer getName]]} {
      break
    }
    set delay [expr {[get_property [get_pins [$buffer getName]/Y] arrival_max_rise] -
                     [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
    if {$removed + $delay > $gap} {
      break
    }
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    set loads [lsearch -all -inline -not -exact [$output getITerms] [$buffer findITerm Y]]
    odb::dbInst_destroy $buffer
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbNet_destroy $output
    set removed [expr {$removed + $delay}]
  }
  puts [format "clock: %.1f ps of delay taken off the register tree" $removed]
}

# ROUTED BALANCE
# The top's tree stays as built. Its balance against the tile registers is
# measured by the flat clock check, so no net needs routing again.
proc balance_routed_tree {} {
  return {}
}
