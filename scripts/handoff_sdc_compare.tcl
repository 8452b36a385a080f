proc fail {message} {
  puts "handoff_sdc_compare: FAIL, $message"
  exit 1
}

# INPUTS
foreach name {LEVEL ODB SPEF SDC_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {$::env(LEVEL) ni {dbf_tile dbf_top}} {
  fail "LEVEL $::env(LEVEL) is not dbf_tile or dbf_top"
}
foreach name {ODB SPEF} {
  if {![file exists $::env($name)]} {
    fail "missing input $name $::env($name)"
  }
}
if {![info exists ::env(BUILD_DIR)]} {
  set ::env(BUILD_DIR) build/$::env(LEVEL)
}
if {![info exists ::env(NUM_CORES)]} {
  set ::env(NUM_CORES) 4
}
set modes {func scan}

# Each mode's committed SDC, where COMMITTED_SDC names no other file for it
# (mode and path pairs).
foreach mode $modes {
  set committed_sdc($mode) constraints/$::env(LEVEL)/$mode.sdc
}
if {[info exists ::env(COMMITTED_SDC)]} {
  array set committed_sdc $::env(COMMITTED_SDC)
}
if {[info exists ::env(MODES)]} {
  set modes $::env(MODES)
}
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
foreach corner $corners {
  if {$corner ni {slow typical fast}} {
    fail "corner $corner is not slow, typical or fast"
  }
}

# The hand-off SDC names one register a clock for every corner, while a
# session of the committed SDC takes the register nearest the mean at its own
# corner alone. Port paths then move by the two registers' difference in late
# or early arrival. Two registers within 0.3 ps of the mean can differ by 4 ps
# in those, because the derates fall on clock paths of different make-up (the
# top's clk at SS in the closure run). The tolerance lies above that and well
# below the 29 ps over which the tile's registers spread at SS.
set tolerance 5.0                   ;# ps

# TIMING SESSION
# One SDC at one corner, read as sign-off reads it: after the parasitics, with
# the tree built and the clocks propagated.
if {[info exists ::env(COMPARE_SDC)]} {
  source flow/common.tcl
  set corner $::env(COMPARE_CORNER)

  source scripts/scan_liberty.tcl

  foreach lib [dict get $macro_libs $corner] {
    if {![file exists $lib]} {
      fail "missing input $lib"
    }
  }
  read_corners [list $corner]
  suppress_message STA 1010
  read_db $::env(ODB)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  unset -nocomplain tile_views
  read_sdc $::env(COMPARE_SDC)
  set_propagated_clock [all_clocks]
  # Once the SDC has asked for an arrival, the timer keeps each net's reduced
  # model, which a load set later in the SDC does not reach.
  read_spef $::env(SPEF)

  proc print_slack {label delay args} {
    set worst ""
    foreach path [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        fail "unreadable slack $slack for $label"
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      fail "no $delay path for $label"
    }
    puts [format "figure %s %.3f" $label $worst]
  }

  set inputs [lmap port [all_inputs] {
    if {[get_full_name $port] in {clk hclk}} {
      continue
    }
    set port
  }]
  print_slack setup max
  print_slack hold min
  print_slack input_setup max -from $inputs
  print_slack input_hold min -from $inputs
  print_slack output_setup max -to [all_outputs]
  print_slack output_hold min -to [all_outputs]

  # Reference pins, from at_mean_arrival's record or from the written text
  set references {}
  if {[array exists ::clock_arrival::chosen]} {
    foreach key [array names ::clock_arrival::chosen] {
      regexp {^([^,]+),} $key -> clock
      lappend references $clock $::clock_arrival::chosen($key)
    }
  } else {
    set channel [open $::env(COMPARE_SDC)]
    set text [read $channel]
    close $channel
    foreach {match clock name} [regexp -all -inline {\-clock (\S+) -reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
      lappend references $clock [get_pins $name]
    }
  }
  if {![llength $references]} {
    fail "no reference pin in $::env(COMPARE_SDC)"
  }
  foreach {clock pin} $references {
    puts [format "reference %s %s late %.3f early %.3f" $clock [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  puts "session done"
  exit 0
}

# SIGN-OFF FIGURES
# With REPORT, sign-off's report.json of the same database, the committed
# SDC's whole-block figures are shown beside sign-off's own.
proc signoff_figure {key} {
  if {![info exists ::env(REPORT)]} {
    return ""
  }
  if {[catch {exec python3 -c {import json, sys; print(json.load(open(sys.argv[1]))["figures"][sys.argv[2]])} \
    $::env(REPORT) $key} value]} {
    fail "no figure $key in $::env(REPORT)"
  }
  return [format %.3f [expr {$value * 1000}]]
}

proc file_text {path} {
  if {![file exists $path]} {
    fail "missing input $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# TEXT
# Past its two header lines, the self-contained SDC must read as the committed
# one once each reference goes back to its call and the helper's source line
# is left out of both.
foreach mode $modes {
  set committed $committed_sdc($mode)
  set generated $::env(SDC_DIR)/$::env(LEVEL)_$mode.sdc
  set lines [split [file_text $generated] \n]
  if {![string match "# Generated by scripts/handoff_sdc.tcl *" [lindex $lines 0]]} {
    fail "$generated does not begin with the generator's line"
  }
  set restored [regsub -all {\[list -clock (\S+) -reference_pin \[get_pins \{[^\}]*\}\]\]} \
    [join [lrange $lines 2 end] \n] {[at_mean_arrival \1]}]
  set helper {^[ \t]*source[ \t]+/opt/signoff/sdc\.tcl[ \t]*\n}
  set expected [regsub -all -line $helper [file_text $committed] {}]
  if {$restored ne $expected} {
    set number 0
    foreach left [split $restored \n] right [split $expected \n] {
      incr number
      if {$left ne $right} {
        break
      }
    }
    fail "$generated differs from $committed, past the references, at its line [expr {$number + 2}]: $left"
  }
  puts "compare $::env(LEVEL) $mode text same as $committed but for the references"
}

# SESSIONS
set mismatches 0
foreach mode $modes {
  set committed $committed_sdc($mode)
  set generated $::env(SDC_DIR)/$::env(LEVEL)_$mode.sdc
  foreach corner $corners {
    set figures {}
    foreach sdc [list $committed $generated] {
      catch {exec timeout 3600 env COMPARE_SDC=$sdc COMPARE_CORNER=$corner openroad -no_init -no_splash -exit \
        -threads $::env(NUM_CORES) [info script] 2>@1} log
      if {![regexp -line {^session done$} $log]} {
        puts $log
        fail "the session of $sdc at $corner did not finish"
      }
      set values {}
      foreach {line name value} [regexp -all -inline -line {^figure (\S+) (\S+)$} $log] {
        dict set values $name $value
      }
      lappend figures $values
      foreach line [regexp -all -inline -line {^reference .*$} $log] {
        puts "compare $::env(LEVEL) $mode $corner [file tail $sdc] $line"
      }
    }

    lassign $figures before after
    set code [dict get {slow SS typical TT fast FF} $corner]
    foreach name [dict keys $before] {
      set old [dict get $before $name]
      set new [dict get $after $name]
      set difference [expr {$new - $old}]
      if {$difference == 0} {
        set verdict same
      } elseif {abs($difference) <= $tolerance} {
        set verdict [format "within %+.3f" $difference]
      } else {
        set verdict [format "differs %+.3f" $difference]
        incr mismatches
      }
      set signoff ""
      if {$name in {setup hold}} {
        set signoff [signoff_figure ${name}_slack_${mode}_${code}_ns]
        if {$signoff ne ""} {
          set signoff " signoff $signoff"
        }
      }
      puts [format "compare %s %s %s %s committed %s self-contained %s %s%s" \
        $::env(LEVEL) $mode $corner $name $old $new $verdict $signoff]
    }
  }
}
if {$mismatches} {
  fail "$mismatches figures of the self-contained SDCs differ from the committed ones by more than $tolerance ps"
}
puts "handoff_sdc_compare: PASS, $::env(LEVEL) [join $modes ,] at [join $corners ,], every figure within $tolerance ps"
