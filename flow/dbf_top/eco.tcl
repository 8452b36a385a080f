# Hold was repaired by the repair stage after routing, and a repair here would
# cost the top a second full reroute (about 35 minutes). Setup repair is left
# out as at the tile: on a routed database it rebuilds nets from global routes
# that the detailed router has replaced.

# SLVT SHARE
recover_slvt 0.22 15
