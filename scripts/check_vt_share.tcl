set level $::env(LEVEL)
set kit $::env(FLOW_HOME)/platforms/asap7
set database build/$level/7_eco.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
set slvt_limit 25.0                 ;# percent of cells, at each level

if {![file exists $database]} {
  puts "vt_share: FAIL, missing input $database"
  exit 1
}

# DESIGN
# A netlist is linked on the kit's LEFs alone, which is enough to name the masters.
if {[file extension $database] eq ".v"} {
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_verilog $database
  link_design $level
} else {
  read_db $database
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "vt_share: FAIL, $database holds no design"
  exit 1
}

# COUNT
set counts [dict create LVT 0 RVT 0 SLVT 0]
set physical 0
set macros 0
set unknown {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    incr macros
    continue
  }
  switch -regexp -- $master {
    {^(TAPCELL|FILLER|DECAP)} {incr physical}
    {_ASAP7_75t_SL$} {dict incr counts SLVT}
    {_ASAP7_75t_L$} {dict incr counts LVT}
    {_ASAP7_75t_R$} {dict incr counts RVT}
    default {lappend unknown "[$inst getName] ($master)"}
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]

# REPORT
puts "vt_share $level: $total cells in $database, $physical fill, tap and decap cells and $macros macros left out"
dict for {flavour count} $counts {
  puts [format "  %-4s %7d  %5.1f%%" $flavour $count [expr {$total ? 100.0 * $count / $total : 0.0}]]
}

# A cell of no known flavour could hide SLVT, so it stops the check.
if {[llength $unknown]} {
  puts "vt_share: FAIL, [llength $unknown] cells of no known flavour"
  foreach name [lrange $unknown 0 9] {
    puts "  $name"
  }
  exit 1
}
if {$total == 0} {
  puts "vt_share: FAIL, no standard cells in $database"
  exit 1
}
set slvt_share [expr {100.0 * [dict get $counts SLVT] / $total}]
if {$slvt_share > $slvt_limit} {
  puts [format "vt_share: FAIL, SLVT %.1f%% of cells, limit %.0f%%" $slvt_share $slvt_limit]
  exit 1
}
puts [format "vt_share: PASS, SLVT %.1f%% of cells, limit %.0f%%" $slvt_share $slvt_limit]
