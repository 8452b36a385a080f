set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on the macro tree with the tiles, well
# ahead of the registers. They are taken off the clock net here and hung on the
# register tree after it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  set pin [$inst findITerm clk]
  dict set sram_clocks [$inst getName] [list $inst [$pin getNet]]
  $pin disconnect
}

# CLOCK TREE
# One tree from the south clock pin to the tile clock pins and the top's
# registers. Wires are estimated on M5 (set_estimates), where the trunk runs.
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin joins the input net of the buffer that drives the leaf
# nearest to it, one buffer level above the registers, which feeds it about the
# delay of that buffer ahead of them. That covers the SRAMs' hold time.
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
      # Dummy loads of the tree builder have no output net.
      if {[string match BUF* $master] || [string match INV* $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL"} {
          continue
        }
        set sinks 0
        foreach load [$out getITerms] {
          if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
            incr sinks
          }
        }
        if {$sinks} {
          lappend leaves $inst
        }
        lappend pending $out
      }
    }
  }
  return $leaves
}

foreach {name entry} $sram_clocks {
  lassign $entry inst root_net
  set leaves [clock_leaves $root_net]
  if {![llength $leaves]} {
    error "clock: no register leaf on [$root_net getName] for $name"
  }
  lassign [$inst getLocation] x y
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
  set feed [[$best findITerm A] getNet]
  [$inst findITerm clk] connect $feed
  puts [format "clock: %s on %s, %.1f um from leaf %s" $name [$feed getName] \
    [expr {double($best_distance) / $dbu}] [$best getName]]
}
