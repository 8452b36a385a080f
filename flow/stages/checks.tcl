# Hold a placed database to its constraints, macros and supplies. Every failure
# is printed, and the session ends in an error if there is any.
source flow/common.tcl
set input [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/3_1_global.odb"}]
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}
read_corners {slow}
read_db $input
set_estimates
set failures 0

proc result {name problems} {
  if {[llength $problems]} {
    puts "check $name: FAIL, [llength $problems] problems"
    foreach problem [lrange $problems 0 19] {
      puts "  $problem"
    }
    incr ::failures
  } else {
    puts "check $name: ok"
  }
}

# CONSTRAINTS THAT MATCH NOTHING
# The SDC is read as sign-off reads it, with the test mode held.
tee -variable sdc_log -quiet [list read_sdc $sdc]
set problems {}
foreach line [split $sdc_log \n] {
  if {[regexp {not found|matches nothing|no objects} $line]} {
    lappend problems [string trim $line]
  }
}
result sdc_matches $problems

# UNCONSTRAINED ENDPOINTS
estimate_parasitics -placement
tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints -no_clock \
  -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks}
set problems {}
foreach line [split $setup_log \n] {
  if {[string trim $line] ne ""} {
    lappend problems [string trim $line]
  }
}
result constrained $problems

# DRIVERS
# Every signal net has at most one driver, an output pin or an input port.
set problems {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    }
  }
  if {$drivers > 1} {
    lappend problems "[$net getName] has $drivers drivers"
  }
}
result drivers $problems

# MACROS
# Placed, inside the core, on the manufacturing grid and clear of each other.
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set problems {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend problems "$name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend problems "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "check macros: [llength $macros] macros"
result macros $problems

# SUPPLIES
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    } elseif {[$net getSigType] ne $type} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
# Cells are not on their rows before detailed placement, so the grid itself is
# checked here and each cell's connection by the loop above.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
      lappend problems "[$net getName]: $message"
    }
  }
}
result supplies $problems

if {$failures} {
  error "checks: $failures failed on $input"
}
