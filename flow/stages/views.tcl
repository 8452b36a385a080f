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
# Every data input is given an input delay of 0 against its clock port, every
# output an output delay of 0, and the clocks no uncertainty, so that each port's
# slack gives its constraint or its clock-to-output. Checks are measured with the
# SDC's derates, as the block sees them in its parent, over data slew and clock
# slew. Clock-to-output is measured without derates, since the parent derates the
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

# Data ports are on clk unless the level's view_clocks names another clock for
# them (clock name and port patterns). An arc names the clock's port.
set clock_ports {}
set clock_pin {}
foreach clock [all_clocks] {
  set source [get_full_name [get_property $clock sources]]
  lappend clock_ports [get_ports $source]
  dict set clock_pin [get_property $clock name] $source
}
# An unread input has no path and no arc, and is left out. Its slack read 0 at
# the first point and none after it (ahb_burst in the top).
set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  set sinks [[[[ord::get_db_block] findBTerm $name] getNet] getITerms]
  if {$name ni [dict values $clock_pin] && [llength $sinks]} {
    lappend data_inputs $port
  }
}
set outputs [all_outputs]
set port_clock {}
foreach port [concat $data_inputs $outputs] {
  dict set port_clock [get_full_name $port] clk
}
if {[info exists view_clocks]} {
  dict for {clock patterns} $view_clocks {
    foreach pattern $patterns {
      set matched [get_ports -quiet $pattern]
      if {![llength $matched]} {
        error "views: the view_clocks pattern $pattern matches no port"
      }
      foreach port $matched {
        dict set port_clock [get_full_name $port] $clock
      }
    }
  }
}

unset_clock_uncertainty -setup -hold [all_clocks]
unset_input_delay $data_inputs
unset_output_delay $outputs
foreach port $data_inputs {
  set_input_delay 0 -clock [dict get $port_clock [get_full_name $port]] $port
}
foreach port $outputs {
  set_output_delay 0 -clock [dict get $port_clock [get_full_name $port]] $port
}
# A path from an input straight to an output is the model's combinational arc
# (rst_n to up_ready in the top), and is kept out of the port tables.
set_false_path -from $data_inputs -to $outputs

set out [open $model.ports w]
puts $out "# Port timing of $level at $corner, written by flow/stages/views.tcl."
puts $out "corner $corner"
# clock PORT PERIOD
foreach clock [lsort -unique [dict values $port_clock]] {
  puts $out "clock [dict get $clock_pin $clock] [get_property [get_clocks $clock] period]"
}
puts $out "clock_slews $clock_slews"
puts $out "data_slews $data_slews"
puts $out "loads $loads"
# in PORT CLOCK_PORT CLOCK_SLEW DATA_SLEW slack: max rise, max fall, min rise, min fall
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_ports
  foreach data_slew $data_slews {
    set_input_transition $data_slew $data_inputs
    foreach port $data_inputs {
      set clock [dict get $clock_pin [dict get $port_clock [get_full_name $port]]]
      puts $out [join [list in [get_full_name $port] $clock $clock_slew $data_slew \
        [port_value $port slack_max_rise] [port_value $port slack_max_fall] \
        [port_value $port slack_min_rise] [port_value $port slack_min_fall]]]
    }
  }
}
# out PORT CLOCK_PORT CLOCK_SLEW LOAD slack: max rise, max fall, min rise, min fall;
# slew: max rise, max fall, min rise, min fall
unset_timing_derate
set_input_transition 20 $data_inputs
foreach load $loads {
  set_load $load $outputs
  read_spef $build/7_eco.spef
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    foreach port $outputs {
      set clock [dict get $clock_pin [dict get $port_clock [get_full_name $port]]]
      puts $out [join [list out [get_full_name $port] $clock $clock_slew $load \
        [port_value $port slack_max_rise] [port_value $port slack_max_fall] \
        [port_value $port slack_min_rise] [port_value $port slack_min_fall] \
        [port_value $port slew_max_rise] [port_value $port slew_max_fall] \
        [port_value $port slew_min_rise] [port_value $port slew_min_fall]]]
    }
  }
}
close $out

exec python3 scripts/view_tables.py $model.lib $model.ports $build/views/${level}_$suffix.lib >@ stdout 2>@ stderr
