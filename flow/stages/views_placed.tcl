# Early views of a placed block, for a start of the level above before the
# block is routed. Timing rests on placement estimates, so these views never
# stand in for the routed ones at sign-off.
source flow/common.tcl
set corner $::env(CORNER)
set suffix [dict get {slow ss typical tt fast ff} $corner]
set ::timing_model 1
open_stage $build/3_1_global.odb [list $corner]
estimate_parasitics -placement

file mkdir $build/views_placed
write_timing_model -library_name ${level}_$suffix -cell_name $level $build/views_placed/${level}_$suffix.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views_placed/$level.lef
}
