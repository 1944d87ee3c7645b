kind = "block"
kit = "asap7"
cells = 34000                     # twice the tile estimate of 17,000

[limits]
ir_drop_pct = 1.0                 # the tile's share of 3% per rail

[routing]
top_layer = "M5"                  # tiles route M1 to M5
top_supply_layer = "M5"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.833                 # 1.2 GHz
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0                  # scan shift, 100 MHz
uncertainty_ns = [0.010, 0.025]

# tile outline at 68% utilization, fixed at RTL freeze: 53.622 x 51.300 um
[[goal]]
figure = "die_area_um2"
max = 2751.0
