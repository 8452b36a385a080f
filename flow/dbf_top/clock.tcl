# CLOCK TREE
# The tile clock pins get a trunk of their own, a binary tree of equal branches
# along the south edge of the tile row, since the tree builder spread them over
# about 100 ps. The tree builder then clocks only the top's registers and clock
# gates. The SRAM clock pins are hung on the register tree after it is built,
# because the builder would put them on a macro tree well ahead of the registers.
#
# The builder's leaves then came 408 to 570 ps from the clock port at SS on
# placement estimates, each leaf within 12 ps (run top-4): the far west and east
# ends late, the middle by the port early. One target arrival is set for them
# all, the tile registers and the east end are brought to it, and each early
# leaf gets delay buffers at its input until it meets the target.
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
  set_propagated_clock [all_clocks]
  split_wide_leaves $::clock_leaf_span
  set target [leaf_target $::clock_leaf_quantile]
  set target [balance_trees $clock_net $target]
  feed_east_channel $target
  pad_gates $target
  pad_leaves $target
  pad_sram_clocks [expr {$target - $::sram_clock_lead}]
  report_leaves $target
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
# pins plus the middle of the view's insertion range. Routing sped the register
# tree up about 25 ps more than the tile trunk (run top-4), so the tile registers
# are aimed that much ahead of the target (tile_clock_lead). Where the trunk is
# already later than that, the target moves up to it, since the trunk is as
# short as it can be. Returns the target.
proc balance_trees {clock_net target} {
  set block [ord::get_db_block]
  set tiles [get_pins -of_objects [get_cells -filter "ref_name == dbf_tile"] -filter "name == clk"]
  estimate_parasitics -placement
  set tile_registers [expr {[mean_arrival $tiles] + [tile_insertion]}]
  set gap [expr {$target - $::tile_clock_lead - $tile_registers}]
  puts [format "clock: tile registers at %.1f ps, %.1f ps ahead of the aim" $tile_registers $gap]
  if {$gap < 0} {
    set target [expr {$tile_registers + $::tile_clock_lead}]
    puts [format "clock: target moved up to %.1f ps" $target]
    return $target
  }

  # Delay buffers go in at the trunk's root, one at a time, until one more
  # would overshoot.
  set root [[$block findInst tile_clock_root] findITerm A]
  lassign [[$root getInst] getLocation] x y
  set added 0
  set step $::clock_delay_step
  while {$gap > $step / 2} {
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
    estimate_parasitics -placement
    set tile_registers [expr {[mean_arrival $tiles] + [tile_insertion]}]
    set gap [expr {$target - $::tile_clock_lead - $tile_registers}]
    set step [expr {abs($previous - $gap)}]
  }
  puts [format "clock: %d delay buffers on the tile trunk, tile registers at %.1f ps" $added $tile_registers]
  return $target
}

# EAST END
# The registers at the east end, beside and below u_tile_7, lie 15 to 17 buffer
# levels deep in the register tree and came 50 to 120 ps after the rest (runs
# top-2 and top-4). They are fed instead from the trunk leaf of u_tile_7,
# through a delay line at the foot of the channel east of the tile row and a
# strong head buffer for each group of at most east_head_fanout branches. A
# branch is a free leaf, or a clock gate with all that it clocks, so that no
# register leaves its gate; it moves when its registers lie east of u_tile_7's
# west edge on average. The line is lengthened until the latest of them meets
# the target, and the others are delayed with the rest of the tree.
proc feed_east_channel {target} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tile [$block findInst u_tile_7]
  set tile_west [expr {double([[$tile getBBox] xMin]) / $dbu}]
  set channel_west [[$tile getBBox] xMax]
  set channel_south [[$tile getBBox] yMin]

  set east {}
  dict for {name pins} [register_branches] {
    set points [lmap pin $pins {pin_location $pin}]
    if {[average [lmap point $points {lindex $point 0}]] >= $tile_west} {
      dict set east $name [list [average [lmap point $points {lindex $point 1}]] $pins $points]
    }
  }
  if {![dict size $east]} {
    puts "clock: no registers at the east end"
    return
  }

  # The feed buffer hangs on the trunk net of u_tile_7's clock pin, the heads
  # on the feed, each placed at its branches' middle. Delay buffers go in at
  # the feed's input.
  set trunk [[$tile findITerm clk] getNet]
  set x [expr {$channel_west + round(2 * $dbu)}]
  set y [expr {$channel_south - round($::tile_trunk_offset * $dbu)}]
  set feed [new_clock_buffer east_channel_clock_0 $::tile_trunk_buffer $trunk]
  $feed setLocation $x $y
  $feed setPlacementStatus PLACED
  set feed_net [[$feed findITerm Y] getNet]
  set ordered [lsort -real -index 1 [lmap name [dict keys $east] {list $name [lindex [dict get $east $name] 0]}]]
  set groups [expr {int(ceil(double([llength $ordered]) / $::east_head_fanout))}]
  set size [expr {int(ceil(double([llength $ordered]) / $groups))}]
  set moved {}
  for {set group 0} {$group < $groups} {incr group} {
    set names [lmap entry [lrange $ordered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {lindex $entry 0}]
    set head [new_clock_buffer east_channel_head_$group $::tile_trunk_buffer $feed_net]
    set head_net [[$head findITerm Y] getNet]
    set points {}
    foreach name $names {
      lassign [dict get $east $name] - pins branch_points
      lappend moved $pins
      lappend points {*}$branch_points
      set input [branch_input [$block findInst $name]]
      set old [$input getNet]
      $input disconnect
      $input connect $head_net
      remove_dead_buffer $old
    }
    set head_x [average [lmap point $points {lindex $point 0}]]
    set head_y [average [lmap point $points {lindex $point 1}]]
    $head setLocation [expr {round($head_x * $dbu)}] [expr {round($head_y * $dbu)}]
    $head setPlacementStatus PLACED
  }

  set count 1
  while {1} {
    estimate_parasitics -placement
    set gap [expr {$target - [tcl::mathfunc::max {*}[lmap pins $moved {mean_arrival $pins}]]}]
    if {$gap < $::clock_delay_step / 2 || $count >= 30} {
      break
    }
    delay_input [$feed findITerm A] 1 east_channel_clock_$count
    incr count
  }
  puts [format "clock: %d branches of the east end on %d heads and a line of %d buffers, the latest %.1f ps before the target" \
    [dict size $east] $groups $count $gap]
}

# BRANCHES
# The register pins of each branch of the register tree: a clock gate with all
# that it clocks, or else a free leaf buffer, by instance name.
proc register_branches {} {
  set block [ord::get_db_block]
  set branches {}
  dict for {net_name pins} [register_leaves] {
    set leaf [net_driver [$block findNet $net_name]]
    if {$leaf eq ""} {
      continue
    }
    set branch $leaf
    set inst $leaf
    while {$inst ne ""} {
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set branch $inst
        break
      }
      if {![string match BUF* $master] && ![string match INV* $master]} {
        break
      }
      set inst [net_driver [[$inst findITerm A] getNet]]
    }
    dict lappend branches [$branch getName] {*}$pins
  }
  return $branches
}

# The clock input of a branch: a gate's CLK, a buffer's A.
proc branch_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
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
# levels above the register leaf nearest to it, which brings it ahead of its
# registers before they are delayed to the target. An SRAM earlier than the
# lead below the target is padded towards it, and a late one stays late: in
# run top-9 the SRAMs came 449.3 to 526.9 ps at SS against top flip-flops from
# 488.4 ps. Hold into the SRAMs is met by hold repair on their inputs.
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

# LEAVES
# Nets that clock top registers, each with its register clock pins.
proc register_leaves {} {
  set leaves {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
    }
  }
  return $leaves
}

proc pin_location {pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# A leaf whose registers spread wider than the span (half perimeter, um) is cut
# in two at the widest gap along its longer side, and the far part gets a
# buffer of its own, fed from the same net. One leaf along the channel under
# the tiles spanned 80 um and reached 102 ps of clock slew once routed (run
# top-4).
proc split_wide_leaves {span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  dict for {net_name pins} [register_leaves] {
    set leaf [net_driver [$block findNet $net_name]]
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
      continue
    }
    set points [lmap pin $pins {list $pin {*}[pin_location $pin]}]
    set xs [lmap p $points {lindex $p 1}]
    set ys [lmap p $points {lindex $p 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $span} {
      continue
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    set cut 1
    set widest -1
    for {set i 1} {$i < [llength $sorted]} {incr i} {
      set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $i
      }
    }
    set near [lrange $sorted 0 [expr {$cut - 1}]]
    set far [lrange $sorted $cut end]
    set buffer [new_clock_buffer [$leaf getName]_split [[$leaf getMaster] getName] [[$leaf findITerm A] getNet]]
    set net [[$buffer findITerm Y] getNet]
    foreach point $far {
      set iterm [sta::sta_to_db_pin [lindex $point 0]]
      $iterm disconnect
      $iterm connect $net
    }
    foreach {inst group} [list $leaf $near $buffer $far] {
      set x [average [lmap p $group {lindex $p 1}]]
      set y [average [lmap p $group {lindex $p 2}]]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
    }
    incr count
    puts [format "clock: leaf %s cut at a gap of %.1f um, %d and %d registers" \
      [$leaf getName] $widest [llength $near] [llength $far]]
  }
  puts "clock: $count wide leaves cut"
}

# The target is the given quantile of the leaves' mean arrivals, so that only
# the latest few need not be delayed.
proc leaf_target {quantile} {
  estimate_parasitics -placement
  set means [lsort -real [lmap {net pins} [register_leaves] {mean_arrival $pins}]]
  set target [lindex $means [expr {int($quantile * ([llength $means] - 1))}]]
  puts [format "clock: %d leaves from %.1f to %.1f ps, target %.1f ps" \
    [llength $means] [lindex $means 0] [lindex $means end] $target]
  return $target
}

# Delay buffers at a clock input pin, placed on its instance for legalization
# to spread.
proc delay_input {input count {name ""}} {
  lassign [[$input getInst] getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    if {$name eq ""} {
      set buffer_name leaf_delay_$::leaf_delay_count
      incr ::leaf_delay_count
    } else {
      set buffer_name $name
    }
    set buffer [new_clock_buffer $buffer_name $::clock_delay_buffer [$input getNet]]
    $input disconnect
    $input connect [[$buffer findITerm Y] getNet]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}
set ::leaf_delay_count 0

# The delay that one more buffer adds at a gate's or leaf's clock input: what
# its last delay buffer takes from its own input to that pin, or the nominal
# step before it has one. The move of the registers' arrival from one round to
# the next is no measure of it, because the whole tree shifts as a round's
# buffers go in: after the first round of leaves it read -75 to +115 ps for one
# buffer each (trial on run top-9's placement).
proc delay_step {input} {
  if {$input eq "NULL"} {
    return $::clock_delay_step
  }
  set buffer [net_driver [$input getNet]]
  if {$buffer eq "" || ![string match leaf_delay_* [$buffer getName]]} {
    return $::clock_delay_step
  }
  set from [get_property [sta::find_pin [$buffer getName]/A] arrival_max_rise]
  set to [get_property [sta::find_pin [[$input getInst] getName]/[[$input getMTerm] getName]] arrival_max_rise]
  return [expr {$to - $from}]
}

# GATES FIRST
# A clock gate whose registers all come early is delayed at its own clock
# input, in rounds as the leaves are. That takes fewer buffers than its leaves
# would, and brings the gate's clock towards the registers' arrival: out_ready
# missed the output stage's gates by 77 ps when only their leaves were delayed
# (trial on run top-5's placement).
proc pad_gates {target} {
  set block [ord::get_db_block]
  for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    set padded 0
    dict for {name pins} [register_branches] {
      set gate [$block findInst $name]
      if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
      }
      # The latest leaf below the gate sets how far the gate may be delayed.
      set latest {}
      foreach pin $pins {
        dict lappend latest [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
      }
      set arrival [tcl::mathfunc::max {*}[lmap {net leaf_pins} $latest {mean_arrival $leaf_pins}]]
      set input [$gate findITerm CLK]
      if {$target - $arrival > [delay_step $input] / 2} {
        delay_input $input 1
        incr padded
      }
    }
    puts "clock: round $round, $padded clock gates delayed by one buffer"
    if {!$padded} {
      break
    }
  }
}

# Each leaf buffer that drives only registers and comes early by more than half
# a step gets one delay buffer a round. A step is what the leaf's last buffer
# adds: 20 to 45 ps at SS, by the load that the buffer drives, so that a count
# taken from one figure overshot by up to 60 ps.
proc pad_leaves {target} {
  set block [ord::get_db_block]
  for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    set padded 0
    set skipped 0
    dict for {net_name pins} [register_leaves] {
      set net [$block findNet $net_name]
      set leaf [net_driver $net]
      set step $::clock_delay_step
      if {$leaf ne ""} {
        set step [delay_step [$leaf findITerm A]]
      }
      if {$target - [mean_arrival $pins] <= $step / 2} {
        continue
      }
      if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]] || ![drives_registers_only $net]} {
        incr skipped
        continue
      }
      delay_input [$leaf findITerm A] 1
      incr padded
    }
    puts "clock: round $round, $padded leaves delayed by one buffer, $skipped early leaves left as they are"
    if {!$padded} {
      break
    }
  }
}

# Besides registers, a leaf may drive only the tree builder's dummy loads,
# which have no output net.
proc drives_registers_only {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# The SRAM clock buffers are delayed likewise, to their own earlier target.
proc pad_sram_clocks {target} {
  set block [ord::get_db_block]
  foreach round {0 1} {
    estimate_parasitics -placement
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ni $::sram_masters} {
        continue
      }
      set pin [get_pins [$inst getName]/clk]
      set short [expr {$target - [get_property $pin arrival_max_rise]}]
      if {$short > $::clock_delay_step / 2} {
        delay_input [[net_driver [[$inst findITerm clk] getNet]] findITerm A] [expr {round($short / $::clock_delay_step)}]
      }
    }
  }
  estimate_parasitics -placement
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::sram_masters} {
      puts [format "clock: %s at %.1f ps" [$inst getName] [get_property [get_pins [$inst getName]/clk] arrival_max_rise]]
    }
  }
}

proc report_leaves {target} {
  estimate_parasitics -placement
  set means [lsort -real [lmap {net pins} [register_leaves] {mean_arrival $pins}]]
  set tiles [get_pins -of_objects [get_cells -filter "ref_name == dbf_tile"] -filter "name == clk"]
  puts [format "clock: %d leaves from %.1f to %.1f ps against a target of %.1f ps, tile registers at %.1f ps" \
    [llength $means] [lindex $means 0] [lindex $means end] $target [expr {[mean_arrival $tiles] + [tile_insertion]}]]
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
  return [average [lmap pin $pins {get_property $pin arrival_max_rise}]]
}

proc average {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# ROUTED BALANCE
# The detailed router takes the two halves of the tile trunk along different
# paths from run to run. In run top-10 the east half came 17 ps after the west
# half on the first detailed route, and the west half 21 ps after the east half
# once the block was routed again, which took the flat clock skew to 123.6 ps
# and the insertion to 596.3 ps. On the extracted wires, the later half is
# brought forward by taking delay buffers off the trunk's root and giving the
# same number to the earlier half, so that the halves meet within half a step
# and the trunk ends no later than its earlier half. The routing stage after
# this keeps the wires of every clock net whose pins are unchanged.
proc balance_routed_tree {} {
  set block [ord::get_db_block]
  lassign [lmap half {tile_clock_0 tile_clock_1} {mean_arrival [tile_pins_below [$block findInst $half]]}] west east
  set early [expr {$west <= $east ? "tile_clock_0" : "tile_clock_1"}]
  set steps [expr {round(abs($west - $east) / $::clock_delay_step)}]
  puts [format "clock balance: tile trunk halves at %.1f and %.1f ps, %d steps apart" $west $east $steps]

  set removed 0
  for {set step 0} {$step < $steps} {incr step} {
    set root [[$block findInst tile_clock_root] findITerm A]
    set buffer [net_driver [$root getNet]]
    if {$buffer eq "" || ![string match clock_delay_* [$buffer getName]]} {
      break
    }
    set input [[$buffer findITerm A] getNet]
    set output [$root getNet]
    odb::dbInst_destroy $buffer
    $root connect $input
    odb::dbNet_destroy $output
    incr removed
  }
  for {set step 0} {$step < $steps} {incr step} {
    delay_input [[$block findInst $early] findITerm A] 1 trunk_delay_$step
  }
  puts "clock balance: $removed delay buffers off the trunk's root, $steps on $early"
}

# Tile clock pins below a trunk buffer, as timing pins. The east end's feed
# also hangs on the trunk and is not followed.
proc tile_pins_below {inst} {
  set pins {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set load [$iterm getInst]
    if {[[$load getMaster] getName] eq "dbf_tile"} {
      lappend pins [get_pins [$load getName]/clk]
    } elseif {![$iterm isOutputSignal] && [string match tile_clock_* [$load getName]]} {
      lappend pins {*}[tile_pins_below $load]
    }
  }
  return $pins
}
