# One corner a session, because with several loaded every view gets the slow
# corner's clock-to-output. The SDC is read without its driving cells, which the
# model would otherwise count into every arc.
#
# write_timing_model gives the view its pins, buses and clock tree paths. Its
# setup and hold constraints are scalars taken at no input slew and without the
# SDC's derates, and its clock-to-output ignores the clock's slew. The port
# tables at the end of this script measure them again, and
# scripts/view_tables.py writes them into the view.
source flow/common.tcl
set corner $::env(CORNER)
set suffix [dict get {slow ss typical tt fast ff} $corner]
set ::timing_model 1
set ::clock_tree_built 1
open_stage $build/7_eco.odb [list $corner]
read_spef $build/7_eco.spef
set_propagated_clock [all_clocks]

# The model and the port measurement are kept apart in views/model/, so that
# views/*.lib holds only the finished views.
file mkdir $build/views/model
set model $build/views/model/${level}_$suffix
write_timing_model -library_name ${level}_$suffix -cell_name $level $model.lib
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

# PORT TABLES
# Every data input is given an input delay of 0 against the clock port, every
# output an output delay of 0, and the clock no uncertainty, so that each port's
# slack gives its constraint or its clock-to-output. Checks are measured with the
# SDC's derates, as the tile sees them inside the top, over data slew and clock
# slew. Clock-to-output is measured without derates, since the top derates the
# view's arcs itself, over clock slew and load. A reduced parasitic network keeps
# the load that it was reduced with, so the parasitics are read again after each
# new load.
set clock_slews {10 40 80}
set data_slews {5 20 40 80 160 250}
set loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}

proc port_value {port property} {
  set value [get_property $port $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return NA
  }
  return [format %.4f $value]
}

set clock_port [get_ports clk]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "clk"} {
    lappend data_inputs $port
  }
}
set outputs [all_outputs]
unset_clock_uncertainty -setup -hold [get_clocks clk]
unset_input_delay $data_inputs
set_input_delay 0 -clock clk $data_inputs
unset_output_delay $outputs
set_output_delay 0 -clock clk $outputs

set out [open $model.ports w]
puts $out "# Port timing of $level at $corner, written by flow/stages/views.tcl."
puts $out "period [get_property [get_clocks clk] period]"
puts $out "clock_slews $clock_slews"
puts $out "data_slews $data_slews"
puts $out "loads $loads"
# in PORT CLOCK_SLEW DATA_SLEW slack: max rise, max fall, min rise, min fall
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_port
  foreach data_slew $data_slews {
    set_input_transition $data_slew $data_inputs
    foreach port $data_inputs {
      puts $out [join [list in [get_full_name $port] $clock_slew $data_slew \
        [port_value $port slack_max_rise] [port_value $port slack_max_fall] \
        [port_value $port slack_min_rise] [port_value $port slack_min_fall]]]
    }
  }
}
# out PORT CLOCK_SLEW LOAD slack: max rise, max fall, min rise, min fall;
# slew: max rise, max fall, min rise, min fall
unset_timing_derate
set_input_transition 20 $data_inputs
foreach load $loads {
  set_load $load $outputs
  read_spef $build/7_eco.spef
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_port
    foreach port $outputs {
      puts $out [join [list out [get_full_name $port] $clock_slew $load \
        [port_value $port slack_max_rise] [port_value $port slack_max_fall] \
        [port_value $port slack_min_rise] [port_value $port slack_min_fall] \
        [port_value $port slew_max_rise] [port_value $port slew_max_fall] \
        [port_value $port slew_min_rise] [port_value $port slew_min_fall]]]
    }
  }
}
close $out

exec python3 scripts/view_tables.py $model.lib $model.ports $build/views/${level}_$suffix.lib >@ stdout 2>@ stderr
