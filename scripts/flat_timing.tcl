set kit $::env(FLOW_HOME)/platforms/asap7
set script [file normalize [info script]]

# INPUTS
set top_dir build/signoff/dbf_top
set tile_dir build/signoff/dbf_tile
set tile_views build/dbf_tile/views
set func_sdc constraints/dbf_top/func.sdc
set scan_sdc constraints/dbf_top/scan.sdc
set sessions 10                     ;# sta runs at once, about 3 GB each
foreach {name variable} {FLAT_TOP_DIR top_dir FLAT_TILE_DIR tile_dir TILE_VIEWS tile_views
  FLAT_FUNC_SDC func_sdc FLAT_SCAN_SDC scan_sdc FLAT_SESSIONS sessions} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}
set modes [list func $func_sdc scan $scan_sdc]
set corners {SS ss TT tt FF ff}
set tile_count 8
set agreement 10.0                  ;# ps, flat against the tile's Liberty
set run_limit 3600                  ;# seconds for one sta run

proc fail {message} {
  puts "flat_timing: FAIL, $message"
  exit 1
}

# FLAT_SDC named the functional SDC alone. It is refused rather than ignored,
# so that a call written for it cannot pass on the default SDCs.
if {[info exists ::env(FLAT_SDC)]} {
  fail "FLAT_SDC is no longer read, set FLAT_FUNC_SDC and FLAT_SCAN_SDC"
}

proc file_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc cell_libs {code} {
  set libs {}
  foreach vt {LVT RVT SLVT} {
    foreach name [list AO_${vt}_${code}_nldm_211120.lib.gz INVBUF_${vt}_${code}_nldm_220122.lib.gz \
      OA_${vt}_${code}_nldm_211120.lib.gz SIMPLE_${vt}_${code}_nldm_211120.lib.gz SEQ_${vt}_${code}_nldm_220123.lib] {
      lappend libs $::kit/lib/NLDM/asap7sc7p5t_$name
    }
  }
  # The SRAMs have a typical view only, which stands in at every corner.
  foreach master {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    lappend libs $::kit/lib/NLDM/$master.lib
  }
  return $libs
}

# Worst slack over the paths through a list of pins, or INF where no path
# reaches them. The paths are searched one pin at a time: the pins' own slack
# property read up to 17 ps better than the worst path through them in the flat
# view (u_tile_4/psum_in[0], run top-6), where the tile's clocks pass clock gates.
proc worst {pins delay} {
  set worst INF
  foreach pin $pins {
    foreach path [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "INF" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  return $worst
}

# ONE VIEW AT ONE CORNER IN ONE MODE
# A run prints the worst setup and hold slack of the paths through every tile
# port. In the flat view a port is a hierarchical pin, and the paths through it
# are those through the leaf pins of its net on the far side: the loads inside
# the tile for an input, and the loads outside it for an output.
#
# The top's SDC times its ports against the register nearest the mean clock
# arrival (at_mean_arrival). The flat view sees the tile registers too, and
# there the choice fell on a tile register (u_tile_5, run top-9), which moved
# every path from or to a top port by about 14 ps against the Liberty view: the
# tiles' rst_n and the chain ends on top ports differed by 12 to 14 ps. A
# reference run on the Liberty view prints the pins chosen there, and the flat
# runs read the SDC with those pins in place of the choice (FLAT_REFERENCES).
if {[info exists ::env(FLAT_VIEW)]} {
  set view $::env(FLAT_VIEW)
  set corner $::env(FLAT_CORNER)
  set sdc [dict get $modes $::env(FLAT_MODE)]
  foreach lib [cell_libs $corner] {
    read_liberty $lib
  }
  read_verilog $top_dir/layout/final.v
  if {$view eq "flat"} {
    read_verilog $tile_dir/layout/final.v
  } else {
    read_liberty $tile_views/dbf_tile_[dict get $corners $corner].lib
  }
  link_design dbf_top

  set tiles [get_cells -filter "ref_name == dbf_tile"]
  read_spef $top_dir/parasitics/$corner.spef
  if {$view eq "flat"} {
    foreach tile $tiles {
      read_spef -path [get_full_name $tile] $tile_dir/parasitics/$corner.spef
    }
  }
  set ::clock_tree_built 1
  if {$view eq "flat"} {
    set text [file_text $sdc]
    foreach {clock pin} $::env(FLAT_REFERENCES) {
      if {[sta::find_pin $pin] eq "NULL"} {
        fail "no pin $pin in the flat view"
      }
      set choice "\[at_mean_arrival $clock\]"
      if {[string first $choice $text] < 0} {
        fail "$sdc has no $choice"
      }
      set text [string map [list $choice "\[list -clock $clock -reference_pin \[sta::find_pin {$pin}\]\]"] $text]
    }
    set flat_sdc [file rootname $::env(FLAT_LOG)].sdc
    set channel [open $flat_sdc w]
    puts -nonewline $channel $text
    close $channel
    read_sdc $flat_sdc
  } else {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
  # A tile's clock pin counts as a register here, and can be chosen. In the
  # flat view it is a hierarchical pin, on which sta crashes as a reference
  # pin, so the check stops here instead.
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    if {[[[[sta::find_pin $pin] instance] cell] name] eq "dbf_tile"} {
      fail "$clock ports at $corner count from the tile pin $pin, which the flat view cannot take"
    }
    puts "reference $clock $pin"
  }
  if {$view eq "reference"} {
    exit 0
  }

  # A run may take some of the tiles (FLAT_TILES, their indices).
  set timed 0
  foreach tile $tiles {
    set instance [get_full_name $tile]
    if {[info exists ::env(FLAT_TILES)] && [lsearch -exact $::env(FLAT_TILES) [string map {u_tile_ ""} $instance]] < 0} {
      continue
    }
    incr timed
    foreach pin [get_pins $instance/*] {
      set name [get_full_name $pin]
      if {[lindex [split $name /] end] in {clk VDD VSS}} {
        continue
      }
      set direction [get_property $pin direction]
      set targets $pin
      if {$view eq "flat"} {
        set targets {}
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
          set other [$connected next]
          if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
            set inside [string match $instance/* [get_full_name $other]]
            if {$inside == ($direction eq "input")} {
              lappend targets $other
            }
          }
        }
        $connected finish
      }
      puts "port $name $direction [worst $targets max] [worst $targets min]"
    }
  }
  puts "tiles $timed of [llength $tiles]"
  exit 0
}

# MISSING INPUTS
set inputs [list {*}[dict values $modes] $top_dir/layout/final.v $tile_dir/layout/final.v]
dict for {corner suffix} $corners {
  lappend inputs $top_dir/parasitics/$corner.spef $tile_dir/parasitics/$corner.spef \
    $tile_views/dbf_tile_$suffix.lib {*}[cell_libs $corner]
}
set missing {}
foreach path $inputs {
  if {![file exists $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  foreach path $missing {
    puts "  missing input $path"
  }
  fail "missing input, [llength $missing] files"
}

# RUNS
# Each view, corner and mode is a session of its own, each into a log of its
# own, up to FLAT_SESSIONS (10) at once. The flat view has the tile's netlist,
# which would otherwise win over its Liberty cell at the link.
set log_dir build/flat_timing
if {[info exists ::env(FLAT_LOG_DIR)]} {
  set log_dir $::env(FLAT_LOG_DIR)
}
file delete -force $log_dir
file mkdir $log_dir

# The log of one run.
proc run_log {run} {
  lassign $run view corner mode tiles
  return [file join $::log_dir ${view}_${corner}_${mode}_[join $tiles ""].log]
}

# Each run is an sta session in the background, which writes its exit status
# beside its log when it ends.
proc start {run} {
  lassign $run view corner mode tiles
  set ::env(FLAT_VIEW) $view
  set ::env(FLAT_CORNER) $corner
  set ::env(FLAT_MODE) $mode
  set ::env(FLAT_TILES) $tiles
  set ::env(FLAT_LOG) [run_log $run]
  if {$view eq "flat"} {
    set ::env(FLAT_REFERENCES) [dict get $::references $corner $mode]
  }
  exec sh -c {timeout "$1" sta -no_init -no_splash -exit "$2" > "$3" 2>&1; echo $? > "$3.status"} \
    sh $::run_limit $::script $::env(FLAT_LOG) &
}
proc ended {run} {
  set status [run_log $run].status
  return [expr {[file exists $status] && [file size $status] > 0}]
}

# Starts the runs in the order given, at most $sessions at a time, and returns
# once all have ended.
proc run_all {runs} {
  set running {}
  while {[llength $runs] || [llength $running]} {
    set running [lmap run $running {
      if {[ended $run]} continue
      set run
    }]
    while {[llength $running] < $::sessions && [llength $runs]} {
      set runs [lassign $runs run]
      start $run
      lappend running $run
    }
    after 1000
  }
}

# The last lines of a log, and its status.
proc show_end {run} {
  puts [join [lrange [split [file_text [run_log $run]] \n] end-20 end] \n]
}
proc status_of {run} {
  return [string trim [file_text [run_log $run].status]]
}
set started [clock seconds]

# REFERENCE RUNS
# The port references of the Liberty view, one run a corner and mode, for each
# clock whose ports the mode's SDC times against at_mean_arrival.
set reference_runs {}
foreach mode [dict keys $modes] {
  foreach corner [dict keys $corners] {
    lappend reference_runs [list reference $corner $mode {}]
  }
}
run_all $reference_runs
set references {}
set bad_references 0
foreach run $reference_runs {
  lassign $run - corner mode
  set log [file_text [run_log $run]]
  if {[status_of $run] ne "0"} {
    show_end $run
    puts "flat_timing: $corner $mode FAIL, the reference run did not finish (status [status_of $run], [run_log $run])"
    incr bad_references
    continue
  }
  set found {}
  foreach {line clock pin} [regexp -all -inline -line {^reference (\S+) (\S+)$} $log] {
    lappend found $clock $pin
    puts "flat_timing: $clock ports at $corner in $mode count from $pin, in both views"
  }
  dict set references $corner $mode $found
  set text [file_text [dict get $modes $mode]]
  foreach {call clock} [regexp -all -inline {\[at_mean_arrival (\w+)\]} $text] {
    if {![dict exists $found $clock]} {
      show_end $run
      puts "flat_timing: $corner $mode FAIL, the reference run printed no port reference for $clock ([run_log $run])"
      incr bad_references
      break
    }
  }
}
if {$bad_references} {
  fail "$bad_references of [llength $reference_runs] reference runs gave no port references"
}

# PORT RUNS
# The flat runs take two tiles each, because each path search there is slow.
# They start first, as the longest.
set runs {}
foreach mode [dict keys $modes] {
  foreach corner [dict keys $corners] {
    foreach tiles {{0 1} {2 3} {4 5} {6 7}} {
      lappend runs [list flat $corner $mode $tiles]
    }
  }
}
foreach mode [dict keys $modes] {
  foreach corner [dict keys $corners] {
    lappend runs [list liberty $corner $mode {0 1 2 3 4 5 6 7}]
  }
}
run_all $runs

# A corner and mode with a run that failed, or with a line that does not read,
# is reported and not compared.
set slack {}
set problems {}
set number {-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?|INF}
foreach run $runs {
  lassign $run view corner mode tiles
  set log_file [run_log $run]
  set status [status_of $run]
  set log [file_text $log_file]
  set where "the $view run on tiles $tiles"
  if {$status ne "0" || ![regexp -line "^tiles [llength $tiles] of $tile_count\$" $log]} {
    show_end $run
    dict lappend problems [list $corner $mode] "$where did not finish (status $status, $log_file)"
    continue
  }

  # Parasitics that name no object are lost without an error.
  set lost [regexp -all -line {\.spef line \d+, .* not found} $log]
  if {$lost} {
    dict lappend problems [list $corner $mode] "$lost parasitic entries of $where name no object ($log_file)"
  }
  set lines [regexp -all -line {^port } $log]
  set ports 0
  foreach {line name direction setup hold} [regexp -all -inline -line "^port (\\S+) (input|output) ($number) ($number)\$" $log] {
    dict set slack $view $corner $mode $name [list $direction $setup $hold]
    incr ports
  }
  puts "flat_timing: $view view at $corner in $mode, tiles $tiles, $ports tile ports"
  if {$ports != $lines} {
    dict lappend problems [list $corner $mode] "[expr {$lines - $ports}] port lines of $where do not read ($log_file)"
  }
  if {$ports == 0} {
    dict lappend problems [list $corner $mode] "$where timed no tile port ($log_file)"
  }
}
puts "flat_timing: [llength $reference_runs] reference runs and [llength $runs] runs, $sessions at once, in [expr {[clock seconds] - $started}] s"

# GROUPS
# The psum and scan chains run through the tiles in order, from the top into
# tile 0 and from the last tile back to the top.
proc port_group {name direction} {
  regexp {^u_tile_(\d+)/(\w+)} $name -> tile port
  if {$port in {psum_in scan_in}} {
    return [expr {$tile == 0 ? "top to tile" : "cascade"}]
  }
  if {$port in {psum_out scan_out}} {
    return [expr {$tile == $::tile_count - 1 ? "tile to top" : "cascade"}]
  }
  return [expr {$direction eq "input" ? "south inputs" : "tile to top"}]
}

# COMPARISON
# A path that the Liberty view lacks would be missed at the top, so it fails. A
# path in the Liberty view alone (a scan arc that case analysis cuts in the
# flat view) is only counted. Setup is signed off at SS, hold at SS and FF, and
# TT is held to the agreement alone.
set reports {}
set worst_flat {}
set worst_difference {}
set summary {}
set failed_pairs {}
foreach mode [dict keys $modes] {
  foreach corner [dict keys $corners] {
    set pair [list $corner $mode]
    if {[dict exists $problems $pair]} {
      foreach problem [dict get $problems $pair] {
        lappend summary "flat_timing: $corner $mode FAIL, $problem"
      }
      lappend failed_pairs "$corner $mode"
      continue
    }
    set flat [dict get $slack flat $corner $mode]
    set model [dict get $slack liberty $corner $mode]
    if {[lsort [dict keys $flat]] ne [lsort [dict keys $model]]} {
      lappend summary "flat_timing: $corner $mode FAIL, the two views have different tile ports"
      lappend failed_pairs "$corner $mode"
      continue
    }
    set failures 0
    set compared 0
    set liberty_only 0
    set worst {}
    dict for {name values} $flat {
      lassign $values direction flat_setup flat_hold
      lassign [dict get $model $name] - model_setup model_hold
      set group [port_group $name $direction]
      foreach check {setup hold} flat_value [list $flat_setup $flat_hold] model_value [list $model_setup $model_hold] {
        set key [list $mode $corner $check $group]
        if {$flat_value eq "INF" && $model_value eq "INF"} {
          continue
        }
        if {$model_value eq "INF"} {
          incr failures
          lappend reports "$name $corner $mode $check: flat $flat_value ps, no path on the Liberty model"
          continue
        }
        if {$flat_value eq "INF"} {
          incr liberty_only
          continue
        }
        incr compared
        set difference [expr {$flat_value - $model_value}]
        if {![dict exists $worst_flat $key] || $flat_value < [dict get $worst_flat $key]} {
          dict set worst_flat $key $flat_value
        }
        if {![dict exists $worst_difference $key] || abs($difference) > abs([dict get $worst_difference $key])} {
          dict set worst_difference $key $difference
        }
        if {$worst eq "" || abs($difference) > abs([lindex $worst 0])} {
          set worst [list $difference $name $check $flat_value $model_value]
        }
        if {abs($difference) > $agreement} {
          incr failures
          lappend reports [format "%s %s %s %s: flat %.1f ps, Liberty %.1f ps, difference %.1f ps" \
            $name $corner $mode $check $flat_value $model_value $difference]
        }
        if {$flat_value < 0 && ($check eq "hold" ? $corner in {SS FF} : $corner eq "SS")} {
          incr failures
          lappend reports [format "%s %s %s %s: flat slack %.1f ps" $name $corner $mode $check $flat_value]
        }
      }
    }
    if {$compared == 0} {
      lappend summary "flat_timing: $corner $mode FAIL, no tile port path is timed in both views"
      lappend failed_pairs "$corner $mode"
      continue
    }
    lassign $worst difference name check flat_value model_value
    set line [format "flat_timing: %s %s worst difference %.1f ps (%s %s, flat %.1f ps, Liberty %.1f ps), %d tile ports" \
      $corner $mode [expr {abs($difference)}] $name $check $flat_value $model_value [dict size $flat]]
    if {$liberty_only} {
      append line ", $liberty_only checks on the Liberty model only"
    }
    if {$failures} {
      append line ", $failures checks failing, FAIL"
      lappend failed_pairs "$corner $mode"
    } else {
      append line ", pass"
    }
    lappend summary $line
  }
}

# REPORT
puts [format "%-6s %-6s %-6s %-14s %12s %16s" mode corner check group "flat slack" "flat - Liberty"]
foreach mode [dict keys $modes] {
  foreach corner [dict keys $corners] {
    foreach key [lsort [dict keys $worst_flat [list $mode $corner *]]] {
      lassign $key - - check group
      puts [format "%-6s %-6s %-6s %-14s %9.1f ps %13.1f ps" $mode $corner $check $group \
        [dict get $worst_flat $key] [dict get $worst_difference $key]]
    }
  }
}
foreach line [lrange $reports 0 19] {
  puts "  $line"
}
foreach line $summary {
  puts $line
}
set pairs [expr {[dict size $corners] * [dict size $modes]}]
if {[llength $failed_pairs]} {
  fail "[llength $failed_pairs] of $pairs corners and modes fail ([join $failed_pairs {, }])"
}
set names [dict keys $corners]
puts "flat_timing: PASS, every tile port path within $agreement ps of the Liberty model at [join [lrange $names 0 end-1] {, }]\
  and [lindex $names end] in [join [dict keys $modes] { and }]"
