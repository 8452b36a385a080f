# CONSTRAINTS
set sdc constraints/dbf_top_fp2/func.sdc

# LIBRARIES
# The tile is read by its views. TILE_VIEWS points a run at another set of
# views of the same tile, for a start before the tile has been routed.
set tile_views build/dbf_tile/views
if {[info exists ::env(TILE_VIEWS)]} {
  set tile_views $::env(TILE_VIEWS)
}
set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
set macro_lefs [list $tile_views/dbf_tile.lef]
foreach master $sram_masters {
  lappend macro_lefs $kit/lef/$master.lef
}

# The SRAMs have a typical view only, which stands in at every corner.
set macro_libs {}
foreach {corner suffix} {slow ss typical tt fast ff} {
  set libs [list $tile_views/dbf_tile_$suffix.lib]
  foreach master $sram_masters {
    lappend libs $kit/lib/NLDM/$master.lib
  }
  dict set macro_libs $corner $libs
}

# The kit's SRAMs have no layout.
set macro_gds [list build/dbf_tile/7_eco.gds]
set gds_allow_empty {fakeram.*}

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# FLOORPLAN
set core_margin 2.16                ;# eight rows, on the M4 and M5 tracks
set tile_channel 1.242              ;# between tiles, a 54.0 um pitch
set west_end 3.024                  ;# rows for the ties on u_tile_0's psum_in
set east_end 6.48                   ;# room for u_tile_7's psum_out to the output stage
set sram_channel 15.0               ;# in front of each pair of facing SRAM pin edges
set south_channel 8.88              ;# 17 rows over the SRAMs for the tile port registers
set macro_halo 2.0
set origin_grid_x 0.432             ;# site width and M5 pitch
set origin_grid_y 2.160             ;# row height and M4 pitch

# ROUTING
set min_layer M2
set max_layer M7
set clock_layers M4-M7

# PLACEMENT
set place_density 0.55

# Global placement leaves a few cells over the tiles, pulled by u_tile_7's
# psum_out pins, and repair puts buffers on the straight line between a net's
# pins. The nearest rows can then be 60 um away, past the legalizer's default
# reach of 27 um, so it gets 60 um across and 120 um up and down (in um).
set legalize_args {-max_displacement {60 120}}

# SCAN
# The top's own chains. Bits 7:0 run through the tiles in the RTL.
set scan_in_ports {scan_in[8] scan_in[9] scan_in[10]}
set scan_clock_order {clk hclk}     ;# clk takes scan_in[9:8], hclk scan_in[10]
set scan_end_excluded {*_sync.first_stage*}

# CLOCK
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set sram_clock_buffer BUFx4f_ASAP7_75t_L
set tile_trunk_buffer BUFx12f_ASAP7_75t_L
set tile_leaf_buffer BUFx8_ASAP7_75t_L
set tile_trunk_offset 4.0           ;# um below the tile pins
set clock_delay_buffer BUFx4f_ASAP7_75t_L
set clock_delay_step 21.0           ;# ps of one delay buffer at SS, placement estimate
set clock_leaf_span 40.0            ;# um, half perimeter of a leaf's registers at most
set clock_leaf_quantile 0.98        ;# leaves later than this share are not delayed
set sram_clock_lead 60.0            ;# ps ahead of the target, at most (design review R11)
set tile_clock_lead 25.0            ;# ps, see balance_trees in clock.tcl
set east_head_fanout 12             ;# branches on one head buffer at the east end

# REPAIR
set setup_margin 10                 ;# ps
set hold_margin 12                  ;# ps

# VIEWS
# Ports that the views time against hclk. Every other data port is on clk.
set view_clocks {hclk {ahb_* hresetn scan_in[10] scan_out[10]}}
