# The ECO works on the finished block with its extracted parasitics. Clock leaf
# slew, clock branch slew and wire slew are repaired on them and hold after it.
# This level then routes the block again itself (about 35 minutes), with the
# wires of clock nets whose pins are unchanged kept, extracts it, and mends the
# last setup and hold misses on the routed wires by flavour swaps, which keep
# every wire. A setup miss that the swaps leave gets other drives for the gates
# on its path, and the block is routed and extracted once more. Setup repair by
# buffering is left out as at the tile: on a routed database it rebuilds nets
# from global routes that the detailed router has replaced.

# PATH PINS
# Output pins along a path, launch to capture. A swap or a timing query in
# the other direction invalidates the paths found, so callers keep the pins.
proc path_outputs_of {path} {
  set pins {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      lappend pins $pin
    }
  }
  return $pins
}

# SETUP BY FLAVOUR
# Cells on paths under the margin at SS go to SLVT, a few rounds, since each
# swap moves the worst path. Cells whose hold slack is short stay, because the
# out_ready paths are tight at both ends (run top-4).
proc speed_up_paths {margin hold_spare rounds} {
  set swapped 0
  for {set round 0} {$round < $rounds} {incr round} {
    set pins {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
      lappend pins {*}[path_outputs_of $path]
    }
    set cells {}
    foreach pin [lsort -unique $pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $pin slack_min] < $hold_spare} {
        continue
      }
      if {[regexp {^(.*_ASAP7_75t)_(L|R)$} [get_property $cell ref_name] -> base]} {
        dict set cells [get_full_name $cell] ${base}_SL
      }
    }
    set count [dict size $cells]
    dict for {name master} $cells {
      replace_cell $name $master
    }
    incr swapped $count
    if {!$count} {
      break
    }
  }
  puts "eco: $swapped cells to SLVT on paths under $margin ps"
}

# HOLD BY FLAVOUR
# On a path under the margin at FF, the last LVT cell ahead of the endpoint
# with setup slack to spare goes to RVT, which is slower.
proc slow_down_paths {margin setup_spare} {
  set paths {}
  foreach path [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 -slack_max $margin] {
    lappend paths [lreverse [lmap pin [path_outputs_of $path] {get_full_name [get_cells -of_objects $pin]}]]
  }
  set swapped 0
  foreach names $paths {
    foreach name $names {
      set master [get_property [get_cells $name] ref_name]
      if {![regexp {^(.*_ASAP7_75t)_L$} $master -> base] || [string match SDF* $master]} {
        continue
      }
      if {[worst_pin_slack [sta::sta_to_db_inst [get_cells $name]]] < $setup_spare} {
        continue
      }
      replace_cell $name ${base}_R
      incr swapped
      break
    }
  }
  puts "eco: $swapped cells to RVT on hold paths under $margin ps"
}

# The clock tree's procedures: leaves, drivers and delay buffers.
source flow/$level/clock.tcl

# The mean place of some instances, in database units.
proc centroid {insts} {
  set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
  set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# LEAF CLOCK SLEW
# The tree builder left one leaf of a gated tree 35 um west of its 13 registers
# (g_layer[5].next_stored), and their clock pins reached 65.5 ps of slew at TT
# against 60 (run top-5, SS on the flow's extraction 62 to 67 ps). A leaf buffer
# that drives only registers, one of whose clock pins reads over the limit at
# SS, moves to the middle of its registers: its input wire grows by as much as
# its output wire shrinks, and its registers keep their arrival within a few ps.
proc move_far_leaves {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit} {
      dict set nets [[[sta::sta_to_db_pin $pin] getNet] getName] 1
    }
  }
  set moved 0
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    set leaf [net_driver $net]
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]] || ![drives_registers_only $net]} {
      continue
    }
    set registers {}
    foreach iterm [$net getITerms] {
      if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        lappend registers [$iterm getInst]
      }
    }
    lassign [$leaf getLocation] x0 y0
    lassign [centroid $registers] x y
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    incr moved
    puts [format "eco: clock leaf %s moved %.1f um to its %d registers" [$leaf getName] \
      [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}] [llength $registers]]
  }
  puts "eco: $moved clock leaves moved to their registers"
}

move_far_leaves 55.0

# FLAT SKEW
# The requirement bounds the spread of clk arrivals over every flip-flop of the
# top, tile flip-flops included, at 100 ps. In run top-5 the tile flip-flops
# came 525.5 to 581.7 ps and the top's from 470.2 ps, on the leaves of the IQ
# sequencer's last port and a few output-stage leaves. The tile's own range is
# measured on its routed database by the project's clock check, in a session of
# its own as that check does, and each top leaf whose earliest register lies
# more than the limit less the margin ahead of the latest tile register gets
# delay buffers at its input, a measured 17 to 19 ps each at SS once routed.
proc tile_register_range {} {
  set tile_db [file dirname $::build]/dbf_tile/7_eco.odb
  catch {exec timeout 1800 env LEVEL=dbf_tile BUILD_DIR=[file dirname $tile_db] CHECK_DB=$tile_db \
    NUM_CORES=$::env(NUM_CORES) openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    scripts/check_clock.tcl 2>@1} log
  if {![regexp -line {^clock sinks clk \d+ min (\S+) max (\S+)$} $log -> low high]} {
    puts $log
    error "eco: no register range from the tile's clock check on $tile_db"
  }
  return [list $low $high]
}

proc raise_early_leaves {skew_limit margin step} {
  set block [ord::get_db_block]
  lassign [tile_register_range] tile_low tile_high
  set latest 0.0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == dbf_tile"] -filter "name == clk"] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise] + $tile_high)}]
  }
  set floor [expr {$latest - $skew_limit + $margin}]
  set raised 0
  set buffers 0
  set left 0
  dict for {net_name pins} [register_leaves] {
    set earliest [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
    if {$earliest >= $floor} {
      continue
    }
    set net [$block findNet $net_name]
    set leaf [net_driver $net]
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]] || ![drives_registers_only $net]} {
      incr left
      continue
    }
    set count [expr {int(ceil(($floor - $earliest) / $step))}]
    for {set i 0} {$i < $count} {incr i} {
      delay_input [$leaf findITerm A] 1 eco_clock_delay_$buffers
      incr buffers
    }
    incr raised
  }
  puts [format "eco: tile registers up to %.1f ps, floor %.1f ps; %d leaves raised by %d buffers, %d early leaves left as they are" \
    $latest $floor $raised $buffers $left]
}

# The margin covers what the reroute moves: with 8 ps, a trial on run
# top-10's database with a balanced trunk read 98.1 ps of flat skew after the
# ECO, its tile pins 5 ps later and its earliest top flip-flop 1 ps earlier
# than this step had measured.
raise_early_leaves 100.0 16.0 18.0

# CLOCK BRANCH SLEW
# The branch clknet_3_3_1_clk_regs runs from its buffer 157 um east to the
# leaf delay buffers of the tile control registers, and its far end reached
# 253.4 ps of slew at leaf_delay_360/A at sign-off against 250. The same wire
# clocked six port registers (tile_wt_valid[6], tile_dp_en[6] and [7],
# swap_done[6] and [7], the cache's wt_valid[6]) 49.9 ps after the mean of the
# port registers, against 40.69 (run top-7). The loads of a clock net whose
# slew is over the limit at SS are split by their side of the driver, and each
# group gets a buffer of its own at its middle. On run top-7's layout, with the
# new buffer's wires left out, those registers came 79 ps earlier. This runs
# after the early leaves are raised, which read arrivals without the new wires.
proc split_slow_clock_loads {limit master} {
  set block [ord::get_db_block]
  set groups {}
  foreach net [$block getNets] {
    set driver [net_driver $net]
    if {[$net getSigType] ne "CLOCK" || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] x0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $limit} {
        lassign [[$iterm getInst] getLocation] x
        dict lappend groups [list $net [expr {$x >= $x0 ? "east" : "west"}]] $iterm
      }
    }
  }
  set added 0
  dict for {key loads} $groups {
    lassign $key net side
    set buffer [new_clock_buffer clock_split_$added $master $net]
    $buffer setLocation {*}[centroid [lmap iterm $loads {$iterm getInst}]]
    $buffer setPlacementStatus PLACED
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect [[$buffer findITerm Y] getNet]
    }
    puts "eco: [llength $loads] loads of [$net getName] ($side) over $limit ps moved to [$buffer getName]"
    incr added
  }
  puts "eco: $added clock buffers added for slew"
}

split_slow_clock_loads 200.0 BUFx12f_ASAP7_75t_L

# SLEW ON EXTRACTED WIRES
# One buffer drives some bits of the weight broadcast up to 190 um to a pair of
# tiles, and their slew reached 0.337 ns at sign-off against 0.25 (run top-4).
# repair_design counts them but leaves them (run top-5 at global route: up to
# 0.74 ns on estimates after the routing stage's repair). With a longest wire
# of 120 um it buffers them. In run top-5 it chose BUFx2 and BUFx3 there, which
# took 47 to 56 ps each on those wires and left the broadcast 49.7 ps short at
# sign-off, so the smaller buffers are barred while it runs.
set longest_wire 120                ;# um
set weak_buffers [get_lib_cells {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_* BUFx4_ASAP7_75t_*}]
set_dont_use $weak_buffers
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $longest_wire
unset_dont_use $weak_buffers
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10

speed_up_paths 6 10 3
slow_down_paths 4 40

# SLVT SHARE
recover_slvt 0.22 15

# ROUTED PASS
# New buffers have no parasitics until they are routed, and the swaps above
# read +10.4 ps on the broadcast where sign-off read -49.7 (run top-5). The
# block is routed again here and extracted, and the swaps repeat on its own
# wires. The SPEF is read back because the session times only what it reads,
# and the flow's extraction gave the same setup slack as sign-off's on run
# top-5. Swaps keep the footprint, so no wire changes after the extraction.
# The extraction runs in a session of its own on a copy of the routed block:
# extract_parasitics orders every wire again and drops the router's patches,
# and a database saved after it had 15,935 M2 min-area and 1,763 M3 corner
# spacing misses at sign-off (run top-6).
proc routed_pass {name} {
  detailed_placement {*}$::legalize_args
  reroute $name $::routed_pins
  set ::routed_pins [routed_net_pins]
  write_db $::build/${name}_routed.odb
  set script [open $::build/${name}_routed_extract.tcl w]
  puts $script [join [list \
    "source flow/common.tcl" \
    "read_db $::build/${name}_routed.odb" \
    "extract_parasitics -ext_model_file $::kit/rcx_patterns.rules" \
    "write_spef $::build/${name}_routed.spef"] \n]
  close $script
  exec env LEVEL=$::level BUILD_DIR=$::build NUM_CORES=$::env(NUM_CORES) openroad -no_init -no_splash -exit \
    -threads $::env(NUM_CORES) $::build/${name}_routed_extract.tcl > $::build/logs/${name}_routed_extract.log 2>@1
  read_parasitics $::build/${name}_routed.spef
  read_constraints
  report_worst_slack -max
  report_worst_slack -min
  # Sign-off reads one corner a session. With both loaded here the same
  # database read setup 3.8 ps better at SS (run top-6, -11.5 against
  # -15.4 ps), so the swaps keep a margin of 12 ps.
  speed_up_paths 12 10 6
  slow_down_paths 4 30

  # HOLD ON ROUTED WIRES
  # A hold path whose only cells are its flip-flop and a hold buffer has nothing
  # to swap. In the closure run, tile_wt_data[67] to the scan input of
  # cache_beam[350] read -8.0 ps at FF after the first reroute, its launch leaf
  # 45 ps ahead of its capture leaf, and sign-off's scan mode times that path.
  # Such paths get hold buffers on the routed wires, which the next pass routes.
  set cells [llength [get_cells *]]
  if {[sta::worst_slack -min] < 0} {
    repair_timing -hold -hold_margin 4 -max_buffer_percent 1
  }
  set ::hold_buffers [expr {[llength [get_cells *]] - $cells}]
  puts "eco: $::hold_buffers hold buffers on routed wires ($name)"
  report_worst_slack -max
  report_worst_slack -min
}

# SETUP BY SIZE
# Where a path still misses once routed, after the swaps, its gates try each
# drive of their own kind and flavour on the routed wires (NAND2x1 the other
# NAND2 drives, BUFx4f the other buffers; registers and clock gates keep
# theirs). The one change that gives the endpoint the most slack, without
# lowering the block's worst or leaving the cell's hold slack under the spare,
# is kept, and this repeats until the endpoint meets the margin. In run top-7
# every cell on rst_n to out_valid was SLVT after the swaps, and the path
# missed by 3.15 ps; on its routed wires the BUFx4f that drives 16.1 fF of the
# reset fan-out read +8.0 ps as a BUFx12f. On the first routed pass of the
# next run, out_ready to an output-stage clock gate's enable went from -3.7
# to 0.0 ps with buffers and inverters alone and to +2.9 ps with the gates
# (trial at SS alone). Sizes change footprints, so the block is then routed
# and extracted again.
proc size_up_paths {margin hold_spare} {
  # A replaced cell or a new path search invalidates the paths found, so
  # their endpoints and output pins are kept by name.
  set work {}
  foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max $margin] {
    lappend work [get_full_name [get_property $path endpoint]] [lmap pin [path_outputs_of $path] {get_full_name $pin}]
  }
  set resized 0
  foreach {endpoint outputs} $work {
    while {[set slack [endpoint_slack $endpoint]] < $margin} {
      set worst [sta::worst_slack -max]
      set best {}
      set best_slack [expr {$slack + 0.5}]
      foreach output $outputs {
        set cell [get_cells -of_objects [sta::find_pin $output]]
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        if {[regexp {^(SDF|DFF|ICG|DLL|DHL|TIE)} $master]
            || ![regexp {^([A-Z0-9]+)x[0-9p]+f?_ASAP7_75t_(SL|L|R)$} $master -> kind flavour]} {
          continue
        }
        foreach candidate [get_lib_cells ${kind}x*_ASAP7_75t_$flavour] {
          replace_cell $name [get_name $candidate]
          set trial [endpoint_slack $endpoint]
          if {$trial > $best_slack && [sta::worst_slack -max] >= min($worst, $trial)
              && [get_property [sta::find_pin $output] slack_min] >= $hold_spare} {
            set best [list $name $master [get_name $candidate]]
            set best_slack $trial
          }
        }
        replace_cell $name $master
      }
      if {$best eq ""} {
        break
      }
      lassign $best name master candidate
      replace_cell $name $candidate
      incr resized
      puts [format "eco: %s %s to %s, %s at %.1f ps" $name $master $candidate $endpoint $best_slack]
    }
  }
  puts "eco: $resized cells resized on paths under $margin ps"
  return $resized
}

proc endpoint_slack {name} {
  return [get_property [lindex [find_timing_paths -path_delay max -to [sta::find_pin $name]] 0] slack]
}

routed_pass 7_eco
set resized 0
if {[sta::worst_slack -max] < 0} {
  set resized [size_up_paths 6 10]
}
if {$resized || $::hold_buffers} {
  routed_pass 7_eco_sized
}

# The block is routed: the stage's own reroute, which follows any edit, is not
# needed, so the stage compares with the state after the routed pass.
set before [instance_state]
