# CLOCK TREE
# The tile clock pins get a trunk of their own, a binary tree of equal branches
# along the south edge of the tile row, since the tree builder spread them over
# about 100 ps. The tree builder then clocks only the top's registers and clock
# gates. The SRAM clock pins are hung on the register tree after it is built,
# because the builder would put them on a macro tree well ahead of the registers.
# Last, the faster of the two trees is delayed, so that the top's registers
# meet the tile registers (the tile pin plus the view's insertion delay).
proc build_clock_tree {} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm clk] getNet]
  set sram_clocks {}
  set tile_pins {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $::sram_masters} {
      set pin [$inst findITerm clk]
      lappend sram_clocks $inst [$pin getNet]
      $pin disconnect
    } elseif {$master eq "dbf_tile"} {
      set pin [$inst findITerm clk]
      lappend tile_pins $pin
      $pin disconnect
    }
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

  build_tile_trunk $clock_net $tile_pins
  balance_trees $clock_net
  feed_east_channel
}

# TILE TRUNK
# A buffer at the clock pin drives the trunk north to the middle of the tile row,
# where it splits into two, four and eight equal branches, one per tile pin.
proc clock_buffer {name master x y input} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inst [new_clock_buffer $name $master $input]
  $inst setLocation [expr {round($x * $dbu - [[$inst getMaster] getWidth] / 2)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return [[$inst findITerm Y] getNet]
}

# A clock buffer on the given input net, driving a new clock net, not placed.
# The net is named apart from the buffer, because SPEF writes a net's nodes
# as NET:N and an instance's pins as INST:PIN, and a shared name loses the
# net's parasitics on reading (STA-1652).
proc new_clock_buffer {name master input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $inst
}

proc pin_center {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Pins in order from west to east, halved at each level.
proc trunk_branch {name pins y input} {
  set xs [lmap pin $pins {lindex [pin_center $pin] 0}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  if {[llength $pins] == 2} {
    set net [clock_buffer $name $::tile_leaf_buffer $x $y $input]
    foreach pin $pins {
      $pin connect $net
    }
    return
  }
  set net [clock_buffer $name $::tile_trunk_buffer $x $y $input]
  set half [expr {[llength $pins] / 2}]
  trunk_branch ${name}_0 [lrange $pins 0 [expr {$half - 1}]] $y $net
  trunk_branch ${name}_1 [lrange $pins $half end] $y $net
}

proc build_tile_trunk {clock_net tile_pins} {
  set ordered [lsort -real -index 1 [lmap pin $tile_pins {list $pin [lindex [pin_center $pin] 0]}]]
  set pins [lmap entry $ordered {lindex $entry 0}]
  lassign [pin_center [lindex $pins 0]] - pin_y
  set y [expr {$pin_y - $::tile_trunk_offset}]
  set port_box [[lindex [[[ord::get_db_block] findBTerm clk] getBPins] 0] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
  set root [clock_buffer tile_clock_root $::tile_trunk_buffer $port_x $::core_margin $clock_net]
  trunk_branch tile_clock $pins $y $root
  puts "clock: trunk to [llength $pins] tile pins at y = [format %.1f $y] um"
}

# BALANCE
# Mean arrivals at SS on placement estimates. The tile registers are the tile
# pins plus the middle of the view's insertion range.
proc balance_trees {clock_net} {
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
  set gap [tree_gap $registers $tiles]
  puts [format "clock: top registers %.1f ps after the tile registers" $gap]

  # The slower tree sets the pace. Delay buffers go in at the root of the other,
  # one at a time, until one more would overshoot.
  if {$gap > 0} {
    set root [[$block findInst tile_clock_root] findITerm A]
  } else {
    foreach iterm [$clock_net getITerms] {
      if {[[$iterm getInst] getName] ne "tile_clock_root"} {
        set root $iterm
      }
    }
  }
  lassign [[$root getInst] getLocation] x y
  set added 0
  set step $::clock_delay_step
  set sign [expr {$gap > 0 ? 1 : -1}]
  while {$sign * $gap > $step / 2} {
    if {$added >= 40} {
      error "clock: 40 delay buffers did not balance the trees, gap $gap ps"
    }
    set input [$root getNet]
    $root disconnect
    set buffer [new_clock_buffer clock_delay_$added $::clock_delay_buffer $input]
    $root connect [[$buffer findITerm Y] getNet]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
    set previous $gap
    set gap [tree_gap $registers $tiles]
    set step [expr {abs($previous - $gap)}]
    puts [format "clock: delay buffer %d, gap %.1f ps" $added $gap]
  }
  puts [format "clock: %d delay buffers at %s, top registers now %.1f ps after the tile registers" \
    $added [[$root getInst] getName] $gap]
}

# EAST END CHANNEL
# The output stage's registers beside u_tile_7's psum_out pins lie 15 buffer
# levels deep in the register tree and came about 140 ps after the rest (run
# top-2), which broke hold on their scan inputs. Their leaf buffers are fed
# instead from the trunk leaf of u_tile_7 through a delay line at the foot of
# the channel, lengthened until they meet the mean of the other registers.
proc feed_east_channel {} {
  set block [ord::get_db_block]
  set tile [$block findInst u_tile_7]
  set channel_west [[$tile getBBox] xMax]
  set channel_south [[$tile getBBox] yMin]

  set registers {}
  set leaves {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set leaf [input_driver_of_pin $pin]
    lappend registers $pin $leaf
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    if {$x >= $channel_west && $y >= $channel_south && $leaf ne "" && [$leaf findITerm A] ne "NULL"} {
      dict set leaves [$leaf getName] $leaf
    }
  }
  if {![dict size $leaves]} {
    puts "clock: no registers in the east end channel"
    return
  }
  set moved {}
  set others {}
  foreach {pin leaf} $registers {
    if {$leaf ne "" && [dict exists $leaves [$leaf getName]]} {
      lappend moved $pin
    } else {
      lappend others $pin
    }
  }

  # The line hangs on the trunk net of u_tile_7's clock pin. Each new buffer
  # goes in at its head.
  set trunk [[$tile findITerm clk] getNet]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {$channel_west + round(2 * $dbu)}]
  set y [expr {$channel_south - round($::tile_trunk_offset * $dbu)}]
  set count 0
  while {1} {
    set buffer [new_clock_buffer east_channel_clock_$count $::clock_delay_buffer $trunk]
    set net [[$buffer findITerm Y] getNet]
    if {$count == 0} {
      dict for {leaf_name leaf} $leaves {
        set input [$leaf findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $net
        remove_dead_buffer $old
      }
    } else {
      $head disconnect
      $head connect $net
    }
    set head [$buffer findITerm A]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
    estimate_parasitics -placement
    set gap [expr {[mean_arrival $others] - [mean_arrival $moved]}]
    if {$gap < $::clock_delay_step / 2 || $count >= 20} {
      break
    }
  }
  puts [format "clock: %d leaves of the east end channel on a line of %d buffers, %.1f ps before the other registers" \
    [dict size $leaves] $count $gap]
}

# A tree buffer whose output has no load left goes, and so on up the tree.
proc remove_dead_buffer {net} {
  while {$net ne "NULL"} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || [llength [$net getBTerms]] > 0 || ![string match BUF* [[$driver getMaster] getName]]} {
      return
    }
    set upper [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upper
  }
}

proc input_driver_of_pin {pin} {
  return [net_driver [[sta::sta_to_db_pin $pin] getNet]]
}

proc tree_gap {registers tiles} {
  estimate_parasitics -placement
  return [expr {[mean_arrival $registers] - [mean_arrival $tiles] - [tile_insertion]}]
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
  return [net_driver [[$inst findITerm A] getNet]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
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

  set buffer [new_clock_buffer sram_clock_$index $::sram_clock_buffer $feed]
  [$inst findITerm clk] connect [[$buffer findITerm Y] getNet]
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s on %s through sram_clock_%d, leaf %s %.1f um away" $name [$feed getName] \
    $index [$best getName] [expr {double($best_distance) / $dbu}]]
}

# TILE INSERTION
# The middle of the insertion range that the tile view gives at its clock pin.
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

# ROUTED BALANCE
# The top's tree stays as built. Its balance against the tile registers is
# measured by the flat clock check, so no net needs routing again.
proc balance_routed_tree {} {
  return {}
}
