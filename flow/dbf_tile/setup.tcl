# CONSTRAINTS
set sdc constraints/dbf_tile/func.sdc

# LIBRARIES
set macro_lefs {}
set macro_libs {slow {} typical {} fast {}}
set macro_gds {}
set gds_allow_empty {}

# The kit bars its weakest cells. DFFHQx4 has no scan twin, and scan and clock
# gate cells enter only by instantiation or the scan swap.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# FLOORPLAN
set utilization 0.58                ;# of the core, on the final database
set growth 1.13                     ;# repair, tree and hold buffers after the scan netlist (run tile-2)
set aspect_ratio 2.0                ;# height over width
set core_margin 1.08                ;# four rows, room for the edge pins

# ROUTING
set min_layer M2
set max_layer M6
set clock_layers M4-M6

# PLACEMENT
set place_density 0.70

# SCAN
set scan_in_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}

# CLOCK
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L

# REPAIR
set setup_margin 10                 ;# ps
set hold_margin 12                  ;# ps, for flat timing and extraction differences
