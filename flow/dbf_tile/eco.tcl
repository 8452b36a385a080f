# CLOCK PIN SLEW
# A register far from its leaf buffer can see more clock slew than the 60 ps
# limit at TT (cascade_in[9] of lane 0 read 61.2 ps in run tile-3). Such a pin,
# over 60 ps at SS (about 47 ps at TT), gets a buffer of its own beside it.
# Upsizing the leaf instead brought its nine registers 43 ps ahead of the mean,
# over the port skew limit of 40.7 ps.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set index 0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= 60.0} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set register [$iterm getInst]
  set name clock_slew_$index
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm Y] connect $net
  lassign [$register getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "eco: $name drives [get_full_name $pin] alone"
  incr index
}

# HOLD CLEAN-UP
# Hold misses left on extracted parasitics are repaired in place, with the
# margin that flat timing at the top takes from the tile. Setup repair is left
# out, because on this database it rebuilds nets from global routes that the
# detailed router has replaced (RSZ-0074, and a crash without an incremental
# session), and setup had 26.7 ps to spare at signoff (run tile-3).
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5

# SLVT SHARE
# Repair reaches for SLVT. Cells with slack to spare go back to LVT, which also
# cuts leakage, until the share is under the 25% limit with some room.
recover_slvt 0.22 15
