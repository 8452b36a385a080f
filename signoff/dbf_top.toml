include = ["signoff/dbf_top.limits.toml", "signoff/dbf_top.common.toml"]
design = "designs/dbf_top.json"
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
synth = "build/dbf_top/1_synth.v"
odb = "build/dbf_top/7_eco.odb"
gds = "build/dbf_top/7_eco.gds"
