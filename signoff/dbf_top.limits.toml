kind = "block"
kit = "asap7"
cells = 28000                      # twice the specification's 14,000-cell top

[limits]
ir_drop_pct = 2.0                  # top share of the 3% static drop budget

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram_256x64 = 2.5, fakeram7_256x32 = 1.5 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8138                 # 1,228.8 MHz core clock
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5                    # 400 MHz fabric clock, AHB-Lite only
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = "*"
modes = ["scan"]
period_ns = 10.0                   # 100 MHz scan shift
uncertainty_ns = [0.008, 0.024]

[[timing.port]]
name = ["up_*", "cp_*"]            # U-plane and C-plane, west edge
modes = ["func"]
input_ns = [0.0, 0.326]
output_ns = [0.0, 0.326]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "out_*"                     # output to the iFFT, east edge
modes = ["func"]
input_ns = [0.0, 0.407]
output_ns = [0.0, 0.407]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ahb_*"                     # AHB-Lite on hclk, south edge
modes = ["func"]
input_ns = [0.0, 1.125]
output_ns = [0.0, 1.125]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["scan"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_symbol_cycles"     # 273-PRB symbol, first U-plane beat to last output beat
max = 43840                        # shortest symbol: 4,384 samples at 122.88 Msps, 10 core cycles each

[[goal]]
figure = "die_area_um2"            # 52% of the free area, from RTL freeze: 52,538 um2 of macros (8 tiles, 9 SRAMs)
max = 64400                        # plus 4,816 um2 of top cells over 0.52, in a 2.16 um ring
