# CORE SIZE
# The core holds the final cells at the planned utilization, twice as tall as
# wide. Repair, the tree and hold buffers are allowed for by the growth figure.
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
set cell_area [expr {$cell_area / $dbu / $dbu}]

set site_width 0.054
set row_height 0.270
set core_width [expr {sqrt($cell_area * $growth / $utilization / $aspect_ratio)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($aspect_ratio * $core_width / $row_height / 2) * 2 * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit/openRoad/make_tracks.tcl

# PIN HELPERS
# Ports of one bus or name, in bit order.
proc ports_in_order {pattern} {
  set ports {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    set bit 0
    regexp {\[(\d+)\]$} $name -> bit
    lappend ports [list $bit $name]
  }
  return [lmap entry [lsort -integer -index 0 $ports] {lindex $entry 1}]
}

# Nearest track of a layer to a coordinate, in um.
proc on_track {coordinate offset pitch} {
  return [expr {$offset + round(($coordinate - $offset) / $pitch) * $pitch}]
}

# CASCADE PINS
# psum_in[i] on the west edge and psum_out[i] on the east edge share one M4 track,
# so that a neighbour connects straight across the channel. Each lane's 60 bits
# sit in that lane's band, lane 0 at the bottom.
set lanes [expr {[llength [get_ports psum_in*]] / 60}]
set band [expr {$core_height / $lanes}]
set pitch_m4 0.048
set offset_m4 0.012
set pin_length 0.192
set inset [expr {$pin_length / 2}]                ;# pin locations are shape centres
for {set lane 0} {$lane < $lanes} {incr lane} {
  set bottom [expr {$core_margin + $lane * $band}]
  set step [expr {$band / 60.0}]
  for {set bit 0} {$bit < 60} {incr bit} {
    set index [expr {$lane * 60 + $bit}]
    set y [on_track [expr {$bottom + ($bit + 0.5) * $step}] $offset_m4 $pitch_m4]
    place_pin -pin_name psum_in\[$index\] -layer M4 -location [list $inset $y] -pin_size [list $pin_length 0.024] -placed_status
    place_pin -pin_name psum_out\[$index\] -layer M4 -location [list [expr {$die_width - $inset}] $y] -pin_size [list $pin_length 0.024] -placed_status
  }
}

# SOUTH PINS
# The clock takes the track nearest the middle. The other south ports are spread
# evenly to either side, inputs from the top's feeders first.
set south {}
foreach pattern {scan_in* iq_data* iq_valid wt_swap dp_en rst_n wt_valid wt_beat* wt_data* scan_en scan_out*} {
  lappend south {*}[ports_in_order $pattern]
}
set half [expr {[llength $south] / 2}]
set west_side [lreverse [lrange $south 0 [expr {$half - 1}]]]
set east_side [lrange $south $half end]
set pitch_m5 0.048
set offset_m5 0.012
set side_count [expr {max([llength $west_side], [llength $east_side])}]
set spacing [expr {floor(($core_width / 2) / ($side_count + 1) / $pitch_m5) * $pitch_m5}]
set middle [on_track [expr {$die_width / 2}] $offset_m5 $pitch_m5]
place_pin -pin_name clk -layer M5 -location [list $middle $inset] -pin_size [list 0.024 $pin_length] -placed_status
set index 1
foreach name $west_side {
  place_pin -pin_name $name -layer M5 -location [list [expr {$middle - $index * $spacing}] $inset] -pin_size [list 0.024 $pin_length] -placed_status
  incr index
}
set index 1
foreach name $east_side {
  place_pin -pin_name $name -layer M5 -location [list [expr {$middle + $index * $spacing}] $inset] -pin_size [list 0.024 $pin_length] -placed_status
  incr index
}
