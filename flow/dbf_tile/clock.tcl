# CLOCK TREE
# One tree from the south clock pin through the seven clock gates. Wires are
# estimated on M5 (set_estimates), which is where the trunk is routed.
proc build_clock_tree {} {
  clock_tree_synthesis \
    -root_buf $::clock_root_buffer \
    -buf_list $::clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 40 \
    -repair_clock_nets
}

# BRANCHES
# The gate behind a register's clock pin, or free for the ungated root.
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return free
}

# Buffers between the clock port and a pin.
proc clock_buffers_above {iterm} {
  set found {}
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    lappend found $driver
    set net [$input getNet]
  }
  return $found
}

proc pin_arrival {inst pin} {
  return [get_property [get_pins [string map {\\ ""} [$inst getName]]/$pin] arrival_max_rise]
}

# ROUTED BALANCE
# The tree builder overestimates the wires of the gated branches and pads the
# free registers with delay buffers to meet them. On extracted routes the free
# registers then arrive about 50 ps after the gated ones, for 88 ps of skew.
# Delay buffers that serve only free registers come out, while their delay fits
# within the gap between the two means. Returns the nets to route again.
proc balance_routed_tree {} {
  set block [ord::get_db_block]
  set free {}
  set gated {}
  set free_buffers {}
  set gated_buffers {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      foreach buffer [clock_buffers_above [$inst findITerm CLK]] {
        dict set gated_buffers [$buffer getName] 1
      }
    }
    if {![string match SDF* $master]} {
      continue
    }
    if {[clock_branch $inst] eq "free"} {
      lappend free [pin_arrival $inst CLK]
      foreach buffer [clock_buffers_above [$inst findITerm CLK]] {
        dict set free_buffers [$buffer getName] $buffer
      }
    } else {
      lappend gated [pin_arrival $inst CLK]
    }
  }
  set free_mean [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
  set gated_mean [expr {[tcl::mathop::+ {*}$gated] / [llength $gated]}]
  set gap [expr {$free_mean - $gated_mean}]
  puts [format "clock balance: free registers %.1f ps, gated registers %.1f ps" $free_mean $gated_mean]

  set removed 0.0
  set count 0
  set names {}
  dict for {name buffer} $free_buffers {
    if {![string match delaybuf* $name] || [dict exists $gated_buffers $name]} {
      continue
    }
    set delay [expr {[pin_arrival $buffer Y] - [pin_arrival $buffer A]}]
    if {$removed + $delay > $gap} {
      continue
    }
    set input [[$buffer findITerm A] getNet]
    lappend names [$input getName]
    set output [[$buffer findITerm Y] getNet]
    set loads [lsearch -all -inline -not -exact [$output getITerms] [$buffer findITerm Y]]
    odb::dbInst_destroy $buffer
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbNet_destroy $output
    incr count
    set removed [expr {$removed + $delay}]
  }
  puts [format "clock balance: %d delay buffers removed, %.1f ps" $count $removed]

  # Every clock net that lost a buffer, found again by name, since a net merged
  # into another is gone.
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}
