set level $::env(LEVEL)
if {![info exists ::env(BUILD_DIR)]} {
  set ::env(BUILD_DIR) build/$level
}
if {![info exists ::env(NUM_CORES)]} {
  set ::env(NUM_CORES) 4
}

# LIMITS
# Insertion is the late arrival of the rising edge at SS with OCV, from the clk
# port. Skew is the spread of those arrivals over every flip-flop on clk.
set limits {
  dbf_tile {insertion 350 skew 80}
  dbf_top {insertion 595 skew 100}
}
set insertion_limit [dict get $limits $level insertion]
set skew_limit [dict get $limits $level skew]

proc fail {message} {
  puts "clock: FAIL, $message"
  exit 1
}

# DATABASE
# The latest stage after the tree, unless CHECK_DB names one.
set database ""
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
} else {
  foreach stage {7_eco 6_final 5_route 5_1_groute 4_cts} {
    if {[file exists $::env(BUILD_DIR)/$stage.odb]} {
      set database $::env(BUILD_DIR)/$stage.odb
      break
    }
  }
}
if {$database eq "" || ![file exists $database]} {
  fail "missing input, no database after the clock tree in $::env(BUILD_DIR)"
}

# TILE FLIP-FLOPS
# The top sees the tile as a macro, so the latency from the tile's clk pin to
# its flip-flops is measured on the tile's routed database in a session of its
# own, before the top is read.
if {$level eq "dbf_top"} {
  set tile_db build/dbf_tile/7_eco.odb
  if {[info exists ::env(TILE_DB)]} {
    set tile_db $::env(TILE_DB)
  }
  if {![file exists $tile_db]} {
    fail "missing input $tile_db"
  }
  set child_env [list LEVEL=dbf_tile BUILD_DIR=[file dirname $tile_db] CHECK_DB=$tile_db NUM_CORES=$::env(NUM_CORES)]
  if {[info exists ::env(TILE_SPEF)]} {
    lappend child_env CHECK_SPEF=$::env(TILE_SPEF)
  }
  catch {exec timeout 3600 env -u CHECK_SPEF -u TILE_DB {*}$child_env openroad -no_init -no_splash -exit \
    -threads $::env(NUM_CORES) [info script] 2>@1} tile_log
  foreach line [split $tile_log \n] {
    if {[regexp {^clock (parasitics|sinks) } $line]} {
      puts "tile: $line"
    }
  }
  if {![regexp -line {^clock sinks clk (\d+) min (\S+) max (\S+)$} $tile_log -> tile_sinks tile_min tile_max]} {
    puts $tile_log
    fail "the tile's run on $tile_db gave no clock figures"
  }
}

# SESSION
source flow/common.tcl
foreach lib [dict get $macro_libs slow] {
  if {![file exists $lib]} {
    fail "missing input $lib"
  }
}
set ::clock_tree_built 1
open_stage $database {slow}
set block [ord::get_db_block]

# PARASITICS
# Extracted where the database is routed, estimated from placement before that.
set spef [file rootname $database].spef
if {[info exists ::env(CHECK_SPEF)]} {
  set spef $::env(CHECK_SPEF)
}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "read from $spef"
} elseif {$routed} {
  # Extraction leaves the session's timing without wires until its SPEF is read.
  close [file tempfile extracted .spef]
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $extracted
  read_spef $extracted
  file delete $extracted
  set parasitics "extracted from the routed database"
} elseif {[file extension $database] eq ".odb"} {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  set parasitics "none (netlist)"
}
puts "clock parasitics $parasitics"

# A database without a tree has the sinks on the port's own net, and its figures
# would read as a pass.
set port_sinks [llength [[[$block findBTerm clk] getNet] getITerms]]
if {$port_sinks > 20} {
  fail "$port_sinks pins on the clk port's own net, so $database has no clock tree"
}

# ARRIVALS
proc late_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

# By the database's own instance, since a name with an index (g_weight[3]) is
# stored escaped and findInst misses it.
proc is_macro {instance} {
  return [[[sta::sta_to_db_inst $instance] getMaster] isBlock]
}

set flop_arrivals {}
set sram_arrivals {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  if {![is_macro [get_cells -of_objects $pin]]} {
    lappend flop_arrivals [late_arrival $pin]
  }
}
if {![llength $flop_arrivals]} {
  fail "no flip-flop on clk in $database"
}
set flop_min [tcl::mathfunc::min {*}$flop_arrivals]
set flop_max [tcl::mathfunc::max {*}$flop_arrivals]

# TILE LEVEL
if {$level eq "dbf_tile"} {
  set insertion $flop_max
  set skew [expr {$flop_max - $flop_min}]
  puts "clock $level at SS from $database"
  puts [format "clock sinks clk %d min %.1f max %.1f" [llength $flop_arrivals] $flop_min $flop_max]
}

# TOP LEVEL
# Each tile's flip-flops arrive at the top's latency to its clk pin plus the
# tile's own range. The SRAM clock pins are fed early on purpose and only shown.
if {$level eq "dbf_top"} {
  set tile_pins {}
  set tile_arrivals {}
  foreach instance [get_cells -filter "ref_name == dbf_tile"] {
    set pin [get_pins [get_full_name $instance]/clk]
    lappend tile_pins [get_full_name $pin]
    lappend tile_arrivals [late_arrival $pin]
  }
  if {[llength $tile_arrivals] != 8} {
    fail "[llength $tile_arrivals] tile clk pins in $database, expected 8"
  }
  foreach instance [get_cells -filter "ref_name =~ fakeram*"] {
    foreach pin [get_pins -quiet [get_full_name $instance]/clk] {
      lappend sram_arrivals [late_arrival $pin]
    }
  }
  set pin_min [tcl::mathfunc::min {*}$tile_arrivals]
  set pin_max [tcl::mathfunc::max {*}$tile_arrivals]

  puts "clock $level at SS from $database, tiles from $tile_db"
  puts [format "  %-34s %6s %8s %8s" "" sinks "min ps" "max ps"]
  puts [format "  %-34s %6d %8.1f %8.1f" "top flip-flops, measured" [llength $flop_arrivals] $flop_min $flop_max]
  puts [format "  %-34s %6d %8.1f %8.1f" "tile clk pins, measured" 8 $pin_min $pin_max]
  puts [format "  %-34s %6d %8.1f %8.1f" "inside one tile, from the tile" $tile_sinks $tile_min $tile_max]
  puts [format "  %-34s %6d %8.1f %8.1f" "tile flip-flops, sum" [expr {8 * $tile_sinks}] \
    [expr {$pin_min + $tile_min}] [expr {$pin_max + $tile_max}]]
  if {[llength $sram_arrivals]} {
    puts [format "  %-34s %6d %8.1f %8.1f" "SRAM clock pins, not judged" [llength $sram_arrivals] \
      [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals]]
  }
  foreach name $tile_pins arrival $tile_arrivals {
    puts [format "  %-34s %15.1f" $name $arrival]
  }

  set all_min [expr {min($flop_min, $pin_min + $tile_min)}]
  set all_max [expr {max($flop_max, $pin_max + $tile_max)}]
  set insertion $all_max
  set skew [expr {$all_max - $all_min}]
}

# RESULT
set failures 0
foreach {name value limit} [list insertion $insertion $insertion_limit skew $skew $skew_limit] {
  set verdict ok
  if {$value > $limit} {
    set verdict over
    incr failures
  }
  puts [format "clock %s %.1f ps, limit %d ps: %s" $name $value $limit $verdict]
}
if {$failures} {
  fail "$failures of 2 figures over their limits"
}
puts "clock: PASS"
