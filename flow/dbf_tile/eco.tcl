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
