# FIRST STAGE OF A TWO-STAGE ECO
# A level with an eco_final.tcl runs its ECO in two stages, each with a
# database of its own. This one opens the finished block as flow/stages/eco.tcl
# does, and the level's eco.tcl edits it, routes it once and extracts it
# (7_eco_routed.odb and .spef). flow/stages/eco_final.tcl finishes on those
# wires, so that a change to the last edits reruns only the second stage.
source flow/common.tcl
set ::clock_tree_built 1
open_stage $build/6_final.odb
read_parasitics $build/6_final.spef
read_constraints
report_stage 7_eco_before

remove_fillers
set routed_pins [routed_net_pins]
source flow/$level/eco.tcl
