include = ["signoff/dbf_top.limits.toml", "signoff/dbf_top_eco1_removed.toml"]
design = "build/dbf_top_eco1/dbf_top.json"
patience = 4

[vars]
tile_views = "views"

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

[[mode]]
name = "func"
sdc = ["constraints/dbf_top/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/dbf_top/scan.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "dbf_tile"
lef = "$tile_views/dbf_tile.lef"
gds = "build/dbf_tile/7_eco.gds"
lib = { slow = "$tile_views/dbf_tile_ss.lib", typical = "$tile_views/dbf_tile_tt.lib", fast = "$tile_views/dbf_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after global placement"

# AHB-LITE CROSSING
[[crossing]]
scheme = "synchroniser"
from = ["u_beam_path.request", "u_beam_path.acknowledge", "u_beam_path.core_in_reset"]
reason = "request into clk, acknowledge and the core-in-reset flag into hclk, each a level held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_beam_path.held_index", "u_beam_path.held_write", "u_beam_path.held_wdata"]
reason = "index and write data held while the request is up, taken in clk under the gate that the synchronised request opens"

[[crossing]]
scheme = "qualified"
from = ["u_beam_path.response_rdata", "u_beam_path.response_error"]
reason = "read data and error held while the acknowledge is up, taken in hclk once the synchronised acknowledge is seen"

# UNREAD INPUTS
# The AHB-Lite slave answers single word transfers: HBURST and HPROT carry
# nothing that it acts on, and NONSEQ and SEQ are handled alike, so only
# HTRANS[1] is read (interface description, AHB-Lite slave).
[[allow]]
what = "unread_input"
names = ["ahb_burst", "ahb_prot", "ahb_trans[0]"]
reason = "HBURST and HPROT are ignored and NONSEQ and SEQ are handled alike, as the interface description of the AHB-Lite slave gives"

# PORT BUDGETS
# Ports that the specification gives no functional budget: the resets, the
# clock pins and scan, held to what the SDC sets for them.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.125]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["scan_*", "clk", "hclk"]
modes = ["func"]
input_ns = [0.0, 0.326]
output_ns = [0.0, 0.326]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# TILE VIEWS
# The committed views that the top reads are held to the ones just built.
[[rebuilt]]
committed = "views/*.lib"
built = "build/dbf_tile/views/*.lib"

[[rebuilt]]
committed = "views/dbf_tile.lef"
built = "build/dbf_tile/views/dbf_tile.lef"

[[rebuilt]]
committed = "views/dbf_tile_pins.txt"
built = "build/dbf_tile/views/dbf_tile_pins.txt"

[[rebuilt]]
committed = "views/dbf_tile_early_derate.sdc"
built = "build/dbf_tile/views/dbf_tile_early_derate.sdc"

# The committed [frozen] exceptions are those of the ECO just run.
[[rebuilt]]
committed = "signoff/dbf_top_eco1_removed.toml"
built = "build/dbf_top_eco1/dbf_top_eco1_removed.toml"
