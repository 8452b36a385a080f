# TIMING CLEAN-UP
repair_timing -setup -hold \
  -setup_margin 0 -hold_margin $hold_margin \
  -max_buffer_percent 5

# SLVT SHARE
recover_slvt 0.22 15
