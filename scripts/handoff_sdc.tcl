proc fail {message} {
  puts "handoff_sdc: FAIL, $message"
  exit 1
}

# INPUTS
foreach name {LEVEL ODB OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {$::env(LEVEL) ni {dbf_tile dbf_top}} {
  fail "LEVEL $::env(LEVEL) is not dbf_tile or dbf_top"
}
if {![file exists $::env(ODB)]} {
  fail "missing input ODB $::env(ODB)"
}
if {![info exists ::env(SPEF)] || $::env(SPEF) eq ""} {
  set ::env(SPEF) none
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

# A hand-off SDC serves every corner with one reference pin a clock, so the pin
# is chosen with the three corners loaded together. at_mean_arrival then takes
# the register nearest the mean at all of them at once. Sign-off, one corner a
# session, may take another register at each corner.
set corners {slow typical fast}

# MODE SESSION
# Each mode is read in a session of its own, because an input delay with a
# reference pin can't be replaced in OpenSTA. The session prints the pin that
# at_mean_arrival chose for each clock.
if {[info exists ::env(HANDOFF_SDC_MODE)]} {
  source flow/common.tcl
  set mode $::env(HANDOFF_SDC_MODE)

  source scripts/scan_liberty.tcl

  foreach corner $corners {
    foreach lib [dict get $macro_libs $corner] {
      if {![file exists $lib]} {
        fail "missing input $lib"
      }
    }
  }
  read_corners $corners
  # The clocks share no period, which the timer repeats at every search.
  suppress_message STA 1010
  read_db $::env(ODB)
  foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
  }

  # The SDC is read as sign-off reads it, after the tree, with the tile's
  # early derate from views/.
  set ::clock_tree_built 1
  unset -nocomplain tile_views
  read_sdc $committed_sdc($mode)

  # Without a tree the registers hang on the clock port's own net, and the
  # chosen pin would mean nothing.
  set block [ord::get_db_block]
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      set port [$block findBTerm [get_full_name $source]]
      if {$port eq "NULL"} {
        continue
      }
      set sinks [llength [[$port getNet] getITerms]]
      if {$sinks > 20} {
        fail "$sinks pins on the [get_full_name $source] port's own net, so $::env(ODB) has no clock tree"
      }
    }
  }

  # Each name must find its pin again when the written SDC is read.
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set pin $::clock_arrival::chosen($key)
    set name [get_full_name $pin]
    set found [get_pins -quiet $name]
    if {[llength $found] != 1 || [lindex $found 0] ne $pin} {
      fail "the chosen pin $name does not find itself by get_pins"
    }
    regexp {^([^,]+),} $key -> clock
    puts "chosen $clock $name"
  }
  puts "session $mode done"
  exit 0
}

# A failed run leaves no SDC of an earlier one behind.
foreach mode $modes {
  file delete $::env(OUT)/$::env(LEVEL)_$mode.sdc
}

# PARASITICS
# Without a SPEF the database is extracted as for the hand-off views.
set spef $::env(SPEF)
if {$spef eq "none"} {
  file mkdir $::env(BUILD_DIR)
  set spef $::env(BUILD_DIR)/handoff_sdc.spef
  if {[catch {exec timeout 3600 env ODB=$::env(ODB) SPEF=$spef openroad -no_init -no_splash -exit \
    -threads $::env(NUM_CORES) scripts/handoff_spef.tcl 2>@1} log]} {
    puts $log
    fail "extraction of $::env(ODB) failed"
  }
} elseif {![file exists $spef]} {
  fail "missing input SPEF $spef"
}
# A SPEF of the other level is read with warnings only, and times without wires.
if {[catch {exec grep -m1 {^\*DESIGN} $spef} line] || ![string match "*\"$::env(LEVEL)\"*" $line]} {
  fail "$spef is not a SPEF of $::env(LEVEL)"
}

# CHOSEN PINS
foreach mode $modes {
  set committed $committed_sdc($mode)
  if {![file exists $committed]} {
    fail "missing input $committed"
  }
  catch {exec timeout 3600 env HANDOFF_SDC_MODE=$mode SPEF=$spef openroad -no_init -no_splash -exit \
    -threads $::env(NUM_CORES) [info script] 2>@1} log
  if {![regexp -line "^session $mode done\$" $log]} {
    puts $log
    fail "the $mode session on $::env(ODB) did not finish"
  }
  set chosen {}
  foreach {line clock name} [regexp -all -inline -line {^chosen (\S+) (.+)$} $log] {
    if {[dict exists $chosen $clock]} {
      fail "at_mean_arrival chose both [dict get $chosen $clock] and $name for $clock in $mode"
    }
    dict set chosen $clock $name
    puts "handoff_sdc: $::env(LEVEL) $mode $clock at $name"
  }
  dict set references $mode $chosen
}

# SUBSTITUTION
# The committed text is kept line for line. Only the helper's source line goes,
# and each call becomes the words that it returned, with the pin by name.
foreach mode $modes {
  set committed $committed_sdc($mode)
  set channel [open $committed]
  set text [read $channel]
  close $channel
  set chosen [dict get $references $mode]

  set helper {^[ \t]*source[ \t]+/opt/signoff/sdc\.tcl[ \t]*\n}
  if {![regsub -all -line $helper $text {} text]} {
    fail "$committed does not source /opt/signoff/sdc.tcl"
  }
  set written ""
  set start 0
  foreach {call clock} [regexp -all -inline -indices {\[at_mean_arrival[ \t]+([A-Za-z_][A-Za-z0-9_]*)[ \t]*\]} $text] {
    set clock [string range $text {*}$clock]
    if {![dict exists $chosen $clock]} {
      fail "at_mean_arrival $clock in $committed chose no pin on $::env(ODB)"
    }
    set name [dict get $chosen $clock]
    if {[string match {*[{}]*} $name]} {
      fail "the pin name $name holds a brace"
    }
    append written [string range $text $start [expr {[lindex $call 0] - 1}]]
    append written "\[list -clock $clock -reference_pin \[get_pins {$name}\]\]"
    set start [expr {[lindex $call 1] + 1}]
  }
  append written [string range $text $start end]
  foreach word {at_mean_arrival mean_clock_arrival clock_arrival /opt/signoff} {
    if {[string first $word $written] >= 0} {
      fail "$word is still in the $mode SDC after substitution, in a form that is not handled"
    }
  }
  set header "# Generated by scripts/handoff_sdc.tcl from $committed on $::env(ODB), with at_mean_arrival replaced by its register clock pins.\n"
  append header "# The pins were chosen with the corners $corners loaded together, on $spef.\n"
  dict set output $mode "$header$written"
}

# OUTPUT
# Both modes are written or neither.
file mkdir $::env(OUT)
foreach mode $modes {
  set path $::env(OUT)/$::env(LEVEL)_$mode.sdc
  set channel [open $path.tmp w]
  puts -nonewline $channel [dict get $output $mode]
  close $channel
}
foreach mode $modes {
  set path $::env(OUT)/$::env(LEVEL)_$mode.sdc
  file rename -force $path.tmp $path
  puts "handoff_sdc: wrote $path"
}
