include = ["signoff/dbf_top.limits.toml", "signoff/dbf_top.common.toml", "signoff/dbf_top_eco1_removed.toml"]
design = "build/dbf_top_eco1/dbf_top.json"
patience = 4

[vars]
tile_views = "views"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dbf_top/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/dbf_top/scan.sdc"]

[files]
synth = "build/dbf_top_eco1/1_synth.v"
odb = "build/dbf_top_eco1/8_eco1.odb"
gds = "build/dbf_top_eco1/8_eco1.gds"

# RELEASE 1.0 AS START
# The ECO keeps the released pins, outline, placement and clock tree. Its
# exceptions (signoff/dbf_top_eco1_removed.toml, written by make eco1-frozen)
# are the 25 new registers, the tree's only new sinks, and the cells of the
# released cones that the patch replaced, the only released cells removed.
[frozen]
start = "build/dbf_top/7_eco.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "new registers hang on released clock leaves, and the released cones of the 22 changed register inputs are replaced by the patched ones"

# ECO TARGETS
# Bounded from the ECO's plan before the run (runs/release-1.1.rst): the
# patch's 524 cells and at most one percent of the top's 34,047 cells in
# buffers; the 201 cells of the replaced cones; no released cell moved. The
# router also moves neighbours of the touched nets, so rerouted nets are only
# recorded.
[[goal]]
figure = "cells_added"
max = 864

[[goal]]
figure = "cells_removed"
max = 201

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

# The committed [frozen] exceptions are those of the ECO just run.
[[rebuilt]]
committed = "signoff/dbf_top_eco1_removed.toml"
built = "build/dbf_top_eco1/dbf_top_eco1_removed.toml"
