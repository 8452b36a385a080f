kind = "block"
kit = "asap7"
cells = 54000                      # twice the specification's 27,000-cell tile

[limits]
ir_drop_pct = 1.0                  # tile share of the 3% static drop budget

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8138                 # 1,228.8 MHz core clock
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = "*"
modes = ["scan"]
period_ns = 10.0                   # 100 MHz scan shift
uncertainty_ns = [0.008, 0.024]

[[goal]]
figure = "bench_cascade_latency"   # cycles from psum_in to psum_out, port registers included
max = 4

[[goal]]
figure = "die_area_um2"            # outline at 58% utilization, from RTL freeze: 3,030 um2 of cells, 2:1 core, 1.08 um ring
min = 5380                         # 60% of the core
max = 5750                         # 56% of the core
