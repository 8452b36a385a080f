set case tests/cases/flat_timing          ;# from the project's root

# One session for each corner and folder, because a model written with
# several corners loaded takes the slow corner's delays.
if {![info exists ::env(VIEW_CORNER)]} {
  foreach corner {SS TT FF} {
    foreach folder {views views_no_parasitics} {
      file mkdir $case/$folder
      exec env VIEW_CORNER=$corner VIEW_FOLDER=$folder sta -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr
    }
  }
  exit 0
}
set corner $::env(VIEW_CORNER)
set folder $::env(VIEW_FOLDER)
set suffix [string tolower $corner]

set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $libs/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_220122.lib.gz
read_liberty $libs/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
read_verilog $case/dbf_tile/layout/final.v
link_design dbf_tile

# views_no_parasitics/ is the bad input. Without the tile's SPEF the long
# sum_d net has no delay, and psum_in reads 60 to 130 ps away from flat timing.
if {$folder eq "views"} {
  read_spef $case/dbf_tile/parasitics/$corner.spef
}
create_clock -name clk -period 813.8 [get_ports clk]
set_propagated_clock [all_clocks]
write_timing_model -library_name dbf_tile_$suffix -cell_name dbf_tile $case/$folder/dbf_tile_$suffix.lib
