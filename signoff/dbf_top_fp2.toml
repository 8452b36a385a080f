include = ["signoff/dbf_top.limits.toml", "signoff/dbf_top.common.toml"]
design = "build/dbf_top_fp2/dbf_top.json"
patience = 4

[vars]
tile_views = "views"

# MODES
# Release 1.2 times scan enable as data in the shift mode, and gives the
# beam cache's write select two cycles in the functional mode.
[[mode]]
name = "func"
sdc = ["constraints/dbf_top_fp2/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/dbf_top_fp2/scan.sdc"]

[files]
synth = "build/dbf_top_fp2/1_synth.v"
odb = "build/dbf_top_fp2/7_eco.odb"
gds = "build/dbf_top_fp2/7_eco.gds"

# OUTLINE B
# Derived from the LEFs and the channel widths (plan, Outline and
# utilization): 444.582 x 200.88 um. The specification's own die area goal
# stays on the pending list (design review R9).
[[goal]]
figure = "die_area_um2"
max = 89308
