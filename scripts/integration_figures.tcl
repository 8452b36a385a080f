# Figures of the clock arrival and port budget tables of the integration notes
# (Clocks, Port budgets), one corner a session. Run from the repository root:
#   LEVEL=dbf_top CORNER=slow ODB=top.odb SPEF=top.spef TILE_VIEWS=views_dir \
#   TILE_ODB=tile.odb TILE_SPEF=tile.spef openroad -no_init -exit scripts/integration_figures.tcl
# CORNER is slow, typical or fast. LEVEL=dbf_tile reads only CORNER, ODB and
# SPEF, and prints the tile's own arrivals, which the top's session takes from
# such a session of its own on TILE_ODB.
proc fail {message} {
  puts "figures: FAIL, $message"
  exit 1
}

# INPUTS
set names {LEVEL CORNER ODB SPEF}
if {[info exists ::env(LEVEL)] && $::env(LEVEL) eq "dbf_top"} {
  lappend names TILE_VIEWS TILE_ODB TILE_SPEF
}
foreach name $names {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {$::env(LEVEL) ni {dbf_top dbf_tile}} {
  fail "LEVEL $::env(LEVEL) is not dbf_top or dbf_tile"
}
if {$::env(CORNER) ni {slow typical fast}} {
  fail "CORNER $::env(CORNER) is not slow, typical or fast"
}
foreach name {ODB SPEF TILE_ODB TILE_SPEF TILE_VIEWS} {
  if {$name in $names && ![file exists $::env($name)]} {
    fail "missing input $name $::env($name)"
  }
}
# A SPEF of the other level is read with warnings only, and times without wires.
if {[catch {exec grep -m1 {^\*DESIGN} $::env(SPEF)} line] || ![string match "*\"$::env(LEVEL)\"*" $line]} {
  fail "$::env(SPEF) is not a SPEF of $::env(LEVEL)"
}
if {![info exists ::env(BUILD_DIR)]} {
  set ::env(BUILD_DIR) build/$::env(LEVEL)
}
if {![info exists ::env(NUM_CORES)]} {
  set ::env(NUM_CORES) 4
}

# TILE FLIP-FLOPS
# The top reads the tile as a macro, so the tile's own arrivals come from a
# session on the tile's database, before the top is read.
if {$::env(LEVEL) eq "dbf_top"} {
  catch {exec timeout 3600 env LEVEL=dbf_tile ODB=$::env(TILE_ODB) SPEF=$::env(TILE_SPEF) \
    openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) [info script] 2>@1} tile_log
  foreach side {late early} {
    if {![regexp -line "^arrival clk flops $side (\\S+) (\\S+) count (\\d+)\$" $tile_log -> min max tile_count]} {
      puts $tile_log
      fail "the tile's session on $::env(TILE_ODB) gave no $side arrivals"
    }
    dict set tile_own $side [list $min $max]
  }
}

# SESSION
source flow/common.tcl
set corner $::env(CORNER)
foreach lib [dict get $macro_libs $corner] {
  if {![file exists $lib]} {
    fail "missing input $lib"
  }
}
read_corners [list $corner]
# The warning that clk and hclk share no period, at every path search, is
# suppressed. The clocks are asynchronous and the SDC bounds their crossings.
suppress_message STA 1010
read_db $::env(ODB)
read_spef $::env(SPEF)
set block [ord::get_db_block]

# Without a tree the flip-flops hang on the clk port's own net, and their
# arrivals would still read as figures.
set port_sinks [llength [[[$block findBTerm clk] getNet] getITerms]]
if {$port_sinks > 20} {
  fail "$port_sinks pins on the clk port's own net, so $::env(ODB) has no clock tree"
}

# The SDC is read as sign-off reads it, after the tree and with scan_en held
# at 0. The tile's early derate then comes from views/, not from TILE_VIEWS.
set ::clock_tree_built 1
unset -nocomplain tile_views
read_sdc $sdc
set_propagated_clock [all_clocks]

# ARRIVALS
# Rising edge at each clock pin, late or early, with the SDC's derates.
proc arrival {pin side} {
  set value [get_property $pin arrival_[dict get {late max early min} $side]_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

proc arrival_range {pins side} {
  set values [lmap pin $pins {arrival $pin $side}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc print_range {label range count} {
  puts [format "arrival %s %.1f %.1f count %d" $label {*}$range $count]
}

# Clock pins of the flip-flops on a clock. The tiles and SRAMs are left out,
# by the database's own instance as in the clock check.
proc flop_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    fail "no flip-flop on $clock in $::env(ODB)"
  }
  return $pins
}

# The port budgets count from the clock pin that at_mean_arrival chose in the
# SDC, midway between its early and late arrival.
proc reference {clock} {
  set keys [array names ::clock_arrival::chosen $clock,*]
  if {[llength $keys] != 1} {
    fail "the SDC chose [llength $keys] reference pins for $clock"
  }
  set pin $::clock_arrival::chosen([lindex $keys 0])
  set midway [expr {([arrival $pin late] + [arrival $pin early]) / 2}]
  puts [format "arrival %s reference %.1f %s" $clock $midway [get_full_name $pin]]
}

set flops [flop_pins clk]
if {$level eq "dbf_tile"} {
  foreach side {late early} {
    print_range "clk flops $side" [arrival_range $flops $side] [llength $flops]
  }
  exit 0
}

set tile_pins [get_pins -quiet -of_objects [get_cells -filter "ref_name == dbf_tile"] -filter "name == clk"]
if {[llength $tile_pins] != 8} {
  fail "[llength $tile_pins] tile clk pins in $::env(ODB), expected 8"
}

# A tile's flip-flops arrive at its clk pin's arrival plus the tile's own range.
foreach side {late early} {
  lassign [arrival_range $flops $side] top_min top_max
  lassign [arrival_range $tile_pins $side] pin_min pin_max
  lassign [dict get $tile_own $side] own_min own_max
  set tile_min [expr {$pin_min + $own_min}]
  set tile_max [expr {$pin_max + $own_max}]
  dict set range top_flops $side [list $top_min $top_max]
  dict set range tile_pins $side [list $pin_min $pin_max]
  dict set range tile_flops $side [list $tile_min $tile_max]
  dict set range every_flop $side [list [expr {min($top_min, $tile_min)}] [expr {max($top_max, $tile_max)}]]
}
set tile_flops [expr {8 * $tile_count}]
print_range "clk top_flops late" [dict get $range top_flops late] [llength $flops]
print_range "clk tile_pins late" [dict get $range tile_pins late] 8
print_range "clk tile_own late" [dict get $tile_own late] $tile_count
print_range "clk tile_flops late" [dict get $range tile_flops late] $tile_flops
foreach side {late early} {
  print_range "clk every_flop $side" [dict get $range every_flop $side] [expr {[llength $flops] + $tile_flops}]
}
reference clk
set fabric_flops [flop_pins hclk]
print_range "hclk flops late" [arrival_range $fabric_flops late] [llength $fabric_flops]
reference hclk

# PORTS
# Worst slack of the paths from or to each interface's ports, in every path
# group. An input that nothing reads, or a port held by case analysis, has no
# path and is listed as such. Any other port without a path fails.
set interfaces {
  U-plane {up_*}
  C-plane {cp_*}
  output {out_*}
  core-reset {rst_n}
  scan-enable {scan_en}
  clk-chains {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]
    scan_in[9] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9]}
  AHB-Lite {ahb_*}
  fabric-reset {hresetn}
  hclk-chain {scan_in[10] scan_out[10]}
}

proc group_worst_slack {delay args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      fail "unreadable slack $slack for $args"
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    fail "no $delay path for $args"
  }
  return $worst
}

set covered {}
dict for {interface patterns} $interfaces {
  set ports [get_ports -quiet $patterns]
  if {![llength $ports]} {
    fail "no port matches $patterns"
  }
  set timed {in {} out {}}
  set untimed {}
  foreach port $ports {
    set name [get_full_name $port]
    lappend covered $name
    set direction [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
    set net [[$block findBTerm $name] getNet]
    if {$direction eq "in" && ($net eq "NULL" || ![llength [$net getITerms]])} {
      dict lappend untimed "$direction no_path unread" $name
    } elseif {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
      dict lappend untimed "$direction no_path constant" $name
    } elseif {![string is double -strict [get_property $port slack_max]]} {
      fail "$name is read but has no timed path"
    } else {
      dict lappend timed $direction $port
    }
  }
  foreach direction {in out} {
    set group [dict get $timed $direction]
    if {![llength $group]} {
      continue
    }
    set endpoint [expr {$direction eq "in" ? "-from" : "-to"}]
    puts [format "port %s %s setup %.1f" $interface $direction [group_worst_slack max $endpoint $group]]
    puts [format "port %s %s hold %.1f" $interface $direction [group_worst_slack min $endpoint $group]]
  }
  dict for {reason names} $untimed {
    puts "port $interface $reason [join [lsort -dictionary $names]]"
  }
}

foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name ni $covered && $name ni {clk hclk}} {
    fail "$name is in no interface"
  }
}

# Whole block, as a check on the session against sign-off's worst slack.
puts [format "slack worst setup %.1f hold %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
