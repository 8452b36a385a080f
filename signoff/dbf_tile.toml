include = "signoff/dbf_tile.limits.toml"
design = "designs/dbf_tile.json"

[files]
synth = "build/dbf_tile/1_synth.v"
odb = "build/dbf_tile/7_eco.odb"
gds = "build/dbf_tile/7_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/dbf_tile/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/dbf_tile/scan.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after global placement"

# PORT BUDGETS
# The tile's own budgets: the cascade takes 65% of the period outside the tile,
# the south edge 366 ps, and scan_out leaves the next tile's 366 ps.
[[timing.port]]
name = "psum_*"
modes = ["func"]
input_ns = [0.0, 0.529]
output_ns = [0.0, 0.529]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.366]
output_ns = [0.0, 0.448]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["scan"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10
