# GDS of a finished database (STAGE), streamed again from its DEF once the
# routed wires' short end segments are folded (scripts/def_short_ends.py).
# KLayout's DEF reader cut the extension off the segment before five of them,
# and sign-off's LVS found those M2 wires missing from the top's GDS (run top-6).
# The stage fails if KLayout still joins a wire.
source flow/common.tcl
set stage $::env(STAGE)

exec python3 scripts/def_short_ends.py $build/$stage.def $build/${stage}_gds.def >@ stdout 2>@ stderr
set status [catch {exec $::env(PYTHON_EXE) scripts/flow_gds.py \
  --def $build/${stage}_gds.def --top $level --tech $kit/KLayout/asap7.lyt \
  --lef $tech_lef {*}$cell_lefs {*}$macro_lefs \
  --gds {*}$cell_gds {*}$macro_gds \
  --allow-empty $gds_allow_empty \
  --out $build/$stage.gds 2>@1} log]
puts $log
if {$status} {
  error "gds: streaming $build/${stage}_gds.def failed"
}
set joined [regexp -all {Joining path} $log]
if {$joined} {
  error "gds: KLayout joined $joined wires with short end segments"
}
puts "gds: $build/$stage.gds from the folded DEF, no wire joined"
