# WIDE CLOCK LEAVES
# The clock stage cuts a wide leaf once, at its widest gap, so a leaf with
# registers in three places keeps two of them on one net. In run closure-1.2
# the 19 registers of clkbuf_leaf_9_clk_regs lay on both sides of two weight
# macros, and their clock pins read 85.2 ps of slew at TT against 60. Every
# leaf is cut here until each part lies within the span, before the released
# ECO, which places, routes and balances the new buffers with the rest.
source flow/dbf_top/clock.tcl

proc cut_wide_leaves {span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  dict for {net_name pins} [register_leaves] {
    set leaf [net_driver [$block findNet $net_name]]
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]] || [llength $pins] < 2} {
      continue
    }
    set points [lmap pin $pins {list $pin {*}[pin_location $pin]}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $span} {
      continue
    }

    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    set cut 1
    set widest -1
    for {set index 1} {$index < [llength $sorted]} {incr index} {
      set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $index
      }
    }
    set near [lrange $sorted 0 [expr {$cut - 1}]]
    set far [lrange $sorted $cut end]

    set name [$leaf getName]_eco_cut
    for {set serial 1} {[$block findInst ${name}_$serial] ne "NULL"} {incr serial} {}
    set buffer [new_clock_buffer ${name}_$serial [[$leaf getMaster] getName] [[$leaf findITerm A] getNet]]
    set net [[$buffer findITerm Y] getNet]
    foreach point $far {
      set iterm [sta::sta_to_db_pin [lindex $point 0]]
      $iterm disconnect
      $iterm connect $net
    }
    foreach {inst group} [list $leaf $near $buffer $far] {
      set x [average [lmap point $group {lindex $point 1}]]
      set y [average [lmap point $group {lindex $point 2}]]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
    }
    incr count
    puts [format "eco: leaf %s cut at a gap of %.1f um, %d and %d registers" \
      [$leaf getName] $widest [llength $near] [llength $far]]
  }
  return $count
}

set cuts 0
for {set round 0} {$round < 8} {incr round} {
  set count [cut_wide_leaves $clock_leaf_span]
  if {!$count} {
    break
  }
  incr cuts $count
}
puts "eco: $cuts wide clock leaves cut"

# RELEASED ECO, FIRST ROUTED PASS
# The tree of links shows release 1.0's own files under flow/dbf_top_released.
# Its edits run here, and the block is routed and extracted once, as its first
# routed pass does. The edits that release 1.0 makes on those wires, and the
# routes after them, are the second stage's (flow/dbf_top_fp2/eco_final.tcl).
source flow/$level/released.tcl
released_eco "routed_pass 7_eco"
detailed_placement {*}$legalize_args
reroute 7_eco $routed_pins
set routed_pins [routed_net_pins]
extract_routed 7_eco
