# TIMING CLEAN-UP
# Setup and hold misses left on extracted parasitics are repaired in place, with
# the hold margin that flat timing at the top takes from the tile.
repair_timing -setup -hold \
  -setup_margin 0 -hold_margin $hold_margin \
  -max_buffer_percent 5
