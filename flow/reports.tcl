# REPORTS
proc vt_counts {} {
  set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
      continue
    }
    switch -glob $master {
      *_ASAP7_75t_SL {dict incr counts SLVT}
      *_ASAP7_75t_L {dict incr counts LVT}
      *_ASAP7_75t_R {dict incr counts RVT}
      default {dict incr counts other}
    }
  }
  return $counts
}

proc report_stage {name {corners {slow fast}}} {
  set file $::build/reports/$name.rpt
  set out [open $file w]
  set counts [vt_counts]
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set flops [llength [all_registers -edge_triggered]]
  set summary "cells $total flops $flops"
  puts $out $summary
  dict for {vt count} $counts {
    puts $out [format "cells_%s %d (%.1f%%)" $vt $count [expr {$total ? 100.0 * $count / $total : 0}]]
  }
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set line [format "%s wns %.1f tns %.1f hold %.1f" $corner $setup $tns $hold]
    puts $out $line
    append summary " | $line"
  }
  close $out

  set commands [list \
    [list report_design_area] \
    [list report_checks -path_delay max -scenes [lindex $corners 0] -group_path_count 10 \
      -fields {slew cap fanout} -format full_clock_expanded -digits 1] \
    [list report_checks -path_delay min -scenes [lindex $corners end] -group_path_count 3 -digits 1] \
    [list report_check_types -max_slew -max_capacitance -max_fanout -violators]]
  foreach command $commands {
    tee -file $file -append -quiet $command
  }
  puts "stage $name: $summary"
}

# Clock latency and skew at each corner, and the mean arrival that the port budgets count from.
proc report_clock_tree {name {corners {slow fast}}} {
  set file $::build/reports/${name}_clock.rpt
  file delete $file
  foreach corner $corners {
    tee -file $file -append -quiet [list report_clock_latency -scenes $corner -digits 1]
    tee -file $file -append -quiet [list report_clock_skew -setup -scenes $corner -digits 1]
    foreach clock [all_clocks] {
      set clock_name [get_name $clock]
      set mean [mean_clock_arrival $clock_name $corner]
      set out [open $file a]
      puts $out [format "mean arrival %s %s %.1f" $clock_name $corner $mean]
      close $out
      puts [format "clock %s: %s mean arrival %.1f ps" $clock_name $corner $mean]
    }
  }
}
