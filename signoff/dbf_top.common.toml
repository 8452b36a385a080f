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
