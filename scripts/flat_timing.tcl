set kit $::env(FLOW_HOME)/platforms/asap7
set script [file normalize [info script]]

# INPUTS
set top_dir build/signoff/dbf_top
set tile_dir build/signoff/dbf_tile
set tile_views build/dbf_tile/views
set sdc constraints/dbf_top/func.sdc
foreach {name variable} {FLAT_TOP_DIR top_dir FLAT_TILE_DIR tile_dir TILE_VIEWS tile_views FLAT_SDC sdc} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}
set corners {SS ss FF ff}
set tile_count 8
set agreement 10.0                  ;# ps, flat against the tile's Liberty
set run_limit 3600                  ;# seconds for one sta run

proc fail {message} {
  puts "flat_timing: FAIL, $message"
  exit 1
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

# ONE VIEW AT ONE CORNER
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
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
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
set inputs [list $sdc $top_dir/layout/final.v $tile_dir/layout/final.v]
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
# Each view and corner is a session of its own, and they run side by side,
# each into a log of its own. The flat view has the tile's netlist, which would
# otherwise win over its Liberty cell at the link.
set log_dir build/flat_timing
if {[info exists ::env(FLAT_LOG_DIR)]} {
  set log_dir $::env(FLAT_LOG_DIR)
}
file delete -force $log_dir
file mkdir $log_dir
# The flat runs take two tiles each, because each path search there is slow.
set runs {}
foreach corner [dict keys $corners] {
  foreach tiles {{0 1} {2 3} {4 5} {6 7}} {
    lappend runs [list flat $corner $tiles]
  }
  lappend runs [list liberty $corner {0 1 2 3 4 5 6 7}]
}
# The log of one run.
proc run_log {run} {
  lassign $run view corner tiles
  return [file join $::log_dir ${view}_${corner}_[join $tiles ""].log]
}
# Each run is an sta session in the background; wait_for waits for them all.
proc start {run} {
  lassign $run view corner tiles
  set ::env(FLAT_VIEW) $view
  set ::env(FLAT_CORNER) $corner
  set ::env(FLAT_TILES) $tiles
  set ::env(FLAT_LOG) [run_log $run]
  exec sh -c {timeout "$1" sta -no_init -no_splash -exit "$2" > "$3" 2>&1; echo $? > "$3.status"} \
    sh $::run_limit $::script $::env(FLAT_LOG) &
}
proc wait_for {runs} {
  foreach run $runs {
    set log [run_log $run]
    while {![file exists $log.status] || [file size $log.status] == 0} {
      after 5000
    }
  }
}
set started [clock seconds]

# The port references of the Liberty view, one run a corner, for each clock
# whose ports the SDC times against at_mean_arrival.
set text [file_text $sdc]
set wanted [lsort -unique [lmap {call clock} [regexp -all -inline {\[at_mean_arrival (\w+)\]} $text] {set clock}]]
set reference_runs [lmap corner [dict keys $corners] {list reference $corner {}}]
foreach run $reference_runs {
  start $run
}
wait_for $reference_runs
set references {}
foreach run $reference_runs {
  set corner [lindex $run 1]
  set status [string trim [file_text [run_log $run].status]]
  set log [file_text [run_log $run]]
  if {$status ne "0"} {
    puts [join [lrange [split $log \n] end-20 end] \n]
    fail "the reference run at $corner did not finish (status $status, [run_log $run])"
  }
  dict set references $corner {}
  foreach {line clock pin} [regexp -all -inline -line {^reference (\S+) (\S+)$} $log] {
    dict lappend references $corner $clock $pin
    puts "flat_timing: $clock ports at $corner count from $pin, in both views"
  }
  foreach clock $wanted {
    if {![dict exists [dict get $references $corner] $clock]} {
      puts [join [lrange [split $log \n] end-20 end] \n]
      fail "the reference run at $corner printed no port reference for $clock ([run_log $run])"
    }
  }
}

foreach run $runs {
  set ::env(FLAT_REFERENCES) [dict get $references [lindex $run 1]]
  start $run
}
wait_for $runs

set slack {}
foreach run $runs {
  lassign $run view corner tiles
  set log_file [run_log $run]
  set status [string trim [file_text $log_file.status]]
  set log [file_text $log_file]
  if {$status ne "0" || ![regexp -line "^tiles [llength $tiles] of $tile_count\$" $log]} {
    puts [join [lrange [split $log \n] end-20 end] \n]
    fail "the $view run at $corner on tiles $tiles did not finish (status $status, $log_file)"
  }

  # Parasitics that name no object are lost without an error.
  set lost [regexp -all -line {\.spef line \d+, .* not found} $log]
  if {$lost} {
    fail "$lost parasitic entries of the $view run at $corner name no object"
  }
  set ports 0
  foreach {line name direction setup hold} [regexp -all -inline -line {^port (\S+) (input|output) (\S+) (\S+)$} $log] {
    dict set slack $view $corner $name [list $direction $setup $hold]
    incr ports
  }
  puts "flat_timing: $view view at $corner, tiles $tiles, $ports tile ports"
  if {$ports == 0} {
    fail "the $view run at $corner on tiles $tiles timed no tile port"
  }
}
puts "flat_timing: [llength $reference_runs] reference runs and [llength $runs] runs in [expr {[clock seconds] - $started}] s"

# GROUPS
proc port_group {name direction} {
  regexp {^u_tile_(\d+)/(\w+)} $name -> tile port
  if {$port eq "psum_in"} {
    return [expr {$tile == 0 ? "top to tile" : "cascade"}]
  }
  if {$port eq "psum_out"} {
    return [expr {$tile == $::tile_count - 1 ? "tile to top" : "cascade"}]
  }
  return [expr {$direction eq "input" ? "south inputs" : "tile to top"}]
}

# COMPARISON
# A path that the Liberty view lacks would be missed at the top, so it fails. A
# path in the Liberty view alone (a scan arc that case analysis cuts in the
# flat view) is only counted.
set failures 0
set reports {}
set worst_flat {}
set worst_difference {}
set liberty_only 0
dict for {corner suffix} $corners {
  set flat [dict get $slack flat $corner]
  set model [dict get $slack liberty $corner]
  if {[lsort [dict keys $flat]] ne [lsort [dict keys $model]]} {
    fail "the two views at $corner have different tile ports"
  }
  dict for {name values} $flat {
    lassign $values direction flat_setup flat_hold
    lassign [dict get $model $name] - model_setup model_hold
    set group [port_group $name $direction]
    foreach check {setup hold} flat_value [list $flat_setup $flat_hold] model_value [list $model_setup $model_hold] {
      set key [list $corner $check $group]
      if {$flat_value eq "INF" && $model_value eq "INF"} {
        continue
      }
      if {$model_value eq "INF"} {
        incr failures
        lappend reports "$name $corner $check: flat $flat_value ps, no path on the Liberty model"
        continue
      }
      if {$flat_value eq "INF"} {
        incr liberty_only
        continue
      }
      set difference [expr {$flat_value - $model_value}]
      if {![dict exists $worst_flat $key] || $flat_value < [dict get $worst_flat $key]} {
        dict set worst_flat $key $flat_value
      }
      if {![dict exists $worst_difference $key] || abs($difference) > abs([dict get $worst_difference $key])} {
        dict set worst_difference $key $difference
      }
      if {abs($difference) > $agreement} {
        incr failures
        lappend reports [format "%s %s %s: flat %.1f ps, Liberty %.1f ps, difference %.1f ps" \
          $name $corner $check $flat_value $model_value $difference]
      }

      # Setup is signed off at SS, hold at both corners.
      if {$flat_value < 0 && ($check eq "hold" || $corner eq "SS")} {
        incr failures
        lappend reports [format "%s %s %s: flat slack %.1f ps" $name $corner $check $flat_value]
      }
    }
  }
}

# REPORT
puts [format "%-6s %-6s %-14s %12s %16s" corner check group "flat slack" "flat - Liberty"]
foreach key [lsort [dict keys $worst_flat]] {
  lassign $key corner check group
  puts [format "%-6s %-6s %-14s %9.1f ps %13.1f ps" $corner $check $group \
    [dict get $worst_flat $key] [dict get $worst_difference $key]]
}
if {$liberty_only} {
  puts "flat_timing: $liberty_only port checks are timed on the Liberty model only"
}
foreach line [lrange $reports 0 19] {
  puts "  $line"
}
if {$failures} {
  fail "$failures tile port checks differ by more than $agreement ps or have negative flat slack"
}
puts "flat_timing: PASS, every tile port path within $agreement ps of the Liberty model"
