# One corner a session, because with several loaded every view gets the slow
# corner's clock-to-output. The SDC is read without its driving cells, which the
# model would otherwise count into every arc.
source flow/common.tcl
set corner $::env(CORNER)
set suffix [dict get {slow ss typical tt fast ff} $corner]
set ::timing_model 1
set ::clock_tree_built 1
open_stage $build/7_eco.odb [list $corner]
read_spef $build/7_eco.spef
set_propagated_clock [all_clocks]

file mkdir $build/views
write_timing_model -library_name ${level}_$suffix -cell_name $level $build/views/${level}_$suffix.lib
report_clock_tree views_$suffix [list $corner]

# Abstract, netlist and pin order are written once, in the slow session.
if {$corner eq "slow"} {
  # ABSTRACT, NETLIST AND PIN ORDER
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
  write_verilog $build/views/$level.v

  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
      if {$x <= [$die xMin] + $dbu} {
        set edge west
        set along $y
      } elseif {$x >= [$die xMax] - $dbu} {
        set edge east
        set along $y
      } elseif {$y <= [$die yMin] + $dbu} {
        set edge south
        set along $x
      } else {
        set edge north
        set along $x
      }
      lappend pins [list $edge $along [$bterm getName] $layer [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  set out [open $build/views/${level}_pins.txt w]
  puts $out "# edge name layer x_um y_um, in order along each edge"
  foreach entry [lsort -index 0 [lsort -integer -index 1 $pins]] {
    lassign $entry edge along name layer x y
    puts $out [format "%s %s %s %.3f %.3f" $edge $name $layer $x $y]
  }
  close $out
}
