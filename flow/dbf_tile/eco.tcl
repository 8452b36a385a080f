# CLOCK PIN SLEW
# A register far from its leaf buffer can see more clock slew than the 60 ps
# limit at TT (cascade_in[9] of lane 0 read 61.2 ps in run tile-3). Leaf
# buffers with a sink over 60 ps at SS, about 47 ps at TT, are upsized.
set leaf_sizes {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= 60.0} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  set master [get_property $driver ref_name]
  set size [lsearch $leaf_sizes $master]
  if {$size >= 0 && $size < [llength $leaf_sizes] - 1} {
    replace_cell $driver [lindex $leaf_sizes end]
    puts "eco: [get_full_name $driver] from $master to [lindex $leaf_sizes end] for [get_full_name $pin]"
  }
}

# TIMING CLEAN-UP
# Setup and hold misses left on extracted parasitics are repaired in place, with
# the hold margin that flat timing at the top takes from the tile.
repair_timing -setup -hold \
  -setup_margin 0 -hold_margin $hold_margin \
  -max_buffer_percent 5

# SLVT SHARE
# Repair reaches for SLVT. Cells with slack to spare go back to LVT, which also
# cuts leakage, until the share is under the 25% limit with some room.
recover_slvt 0.22 15
