include = "signoff/dbf_tile.limits.toml"
design = "designs/dbf_tile.json"

[files]
synth = "build/dbf_tile/1_synth.v"
odb = "build/dbf_tile/6_final.odb"
gds = "build/dbf_tile/6_final.gds"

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
