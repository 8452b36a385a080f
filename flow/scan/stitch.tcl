# Stitch the scan flops into chains by location, after global placement.
# Chains never mix clock domains. SDFH has only QN, so every cell of a chain
# inverts, which the chain file records for the shift simulation.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# The port that a clock pin reaches back to, through buffers, inverters and gates.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "scan: no clock port behind [[$iterm getInst] getName]"
}

set domains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend domains [clock_source [$inst findITerm CLK]] $inst
}

# A level may fix which clock takes the first scan ports.
if {[info exists scan_clock_order]} {
  set ordered {}
  foreach clock $scan_clock_order {
    if {[dict exists $domains $clock]} {
      dict set ordered $clock [dict get $domains $clock]
    }
  }
  if {[dict size $ordered] != [dict size $domains]} {
    error "scan: clock domains [dict keys $domains], scan_clock_order $scan_clock_order"
  }
  set domains $ordered
}

# CHAINS PER DOMAIN
# Chains go to domains in proportion to their flops, at least one each, and take
# the scan ports in the block's clock order.
set ordered_domains [dict keys $domains]
set total 0
dict for {clock flops} $domains {
  incr total [llength $flops]
}
set chain_count [llength $scan_in_ports]
if {$chain_count < [dict size $domains]} {
  error "scan: [dict size $domains] clock domains for $chain_count scan ports"
}
set shares {}
set left $chain_count
set domains_left [llength $ordered_domains]
foreach clock $ordered_domains {
  incr domains_left -1
  set flops [dict get $domains $clock]
  set share [expr {max(1, min($left - $domains_left, round(double($chain_count) * [llength $flops] / $total)))}]
  if {$domains_left == 0} {
    set share $left
  }
  dict set shares $clock $share
  incr left -$share
}

# ORDER BY LOCATION
# Bands of ten rows, read west to east and east to west in turn, cut into
# chains of equal length.
set band_height [expr {round(2.7 * $dbu)}]
proc serpentine {flops band_height} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along [$inst getName] $inst]
  }
  set keyed [lsort -integer -index 1 [lsort -index 2 $keyed]]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 3}]
}

# CONNECTIONS
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
proc place_near_pin {inst bterm} {
  set box [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The RTL ties the scan outputs low. The tie, and the buffer that synthesis may
# put after it, give way to the chain once nothing else uses them.
proc remove_constant_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $inst
    } elseif {[string match BUF* $master]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
        remove_constant_driver $input
        odb::dbNet_destroy $input
      }
    } else {
      error "scan: [$net getName] is driven by [$inst getName], not by a constant"
    }
  }
}

# SYNCHRONISERS
# A first stage may feed only its second stage, so that stage follows it on the
# chain and no chain ends between the two.
# The flop whose D a net reaches, through inverters and buffers only, since
# SDFH drives QN and the next stage often takes it inverted.
proc next_stage {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} {
      return $inst
    }
    # A synchroniser with a synchronous reset reaches its second stage through the
    # reset gate, which is then the only load of the first stage.
    if {$depth < 3 && ([regexp {^(INV|BUF)} $master] || [llength [$net getITerms]] == 2)} {
      set found [next_stage [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc keep_pairs {ordered patterns} {
  if {![llength $patterns]} {
    return [list $ordered {}]
  }
  set firsts {}
  foreach inst $ordered {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend firsts $inst
        break
      }
    }
  }
  set pairs {}
  foreach first $firsts {
    set second [next_stage [[$first findITerm QN] getNet]]
    if {$second eq "" || [lsearch -exact $ordered $second] < 0} {
      error "scan: no second stage in the same domain after [$first getName]"
    }
    set index [lsearch -exact $ordered $second]
    set ordered [lreplace $ordered $index $index]
    set index [lsearch -exact $ordered $first]
    set ordered [linsert $ordered [expr {$index + 1}] $second]
    lappend pairs $first
  }
  return [list $ordered $pairs]
}

set chain_file [open $build/scan_chains.json w]
puts $chain_file "\{\"cell_inverts\": true, \"chains\": \["
set port 0
set first_chain 1
set excluded [expr {[info exists scan_end_excluded] ? $scan_end_excluded : {}}]
foreach clock $ordered_domains {
  lassign [keep_pairs [serpentine [dict get $domains $clock] $band_height] $excluded] ordered pairs
  set count [dict get $shares $clock]
  set size [llength $ordered]
  set from 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set to [expr {($chain + 1) * $size / $count - 1}]
    if {[lindex $ordered $to] in $pairs} {
      incr to
    }
    set members [lrange $ordered $from $to]
    set from [expr {$to + 1}]

    set in_name [lindex $scan_in_ports $port]
    set out_name [string map {scan_in scan_out} $in_name]
    set in_term [$block findBTerm $in_name]
    set out_term [$block findBTerm $out_name]

    # Scan input buffer to the first flop
    set in_buffer [odb::dbInst_create $block $buffer scan_in_buffer_$port]
    [$in_buffer findITerm A] connect [$in_term getNet]
    set net [odb::dbNet_create $block scan_in_buffered_$port]
    [$in_buffer findITerm Y] connect $net
    place_near_pin $in_buffer $in_term

    foreach inst $members {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
    }

    # Last flop to the scan output, replacing the RTL's tie
    set out_net [$out_term getNet]
    remove_constant_driver $out_net
    set out_buffer [odb::dbInst_create $block $buffer scan_out_buffer_$port]
    [$out_buffer findITerm A] connect $net
    [$out_buffer findITerm Y] connect $out_net
    place_near_pin $out_buffer $out_term

    set names [lmap inst $members {format "\"%s\"" [string map {\\ ""} [$inst getName]]}]
    if {!$first_chain} {
      puts $chain_file ","
    }
    set first_chain 0
    puts -nonewline $chain_file [format "  \{\"scan_in\": \"%s\", \"scan_out\": \"%s\", \"clock\": \"%s\", \"length\": %d,\n   \"flops\": \[%s\]\}" \
      $in_name $out_name $clock [llength $members] [join $names ", "]]
    puts "scan: chain $port on $clock, [llength $members] flops, $in_name to $out_name"
    incr port
  }
}
puts $chain_file "\n\]\}"
close $chain_file
global_connect
