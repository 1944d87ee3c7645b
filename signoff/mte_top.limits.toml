kind = "block"
kit = "asap7"
cells = 60000                     # twice the top estimate of 30,000 of its own

[limits]
ir_drop_pct = 2.0                 # the top's share of 3% per rail

[routing]
top_layer = "M7"                  # M8 and M9 carry power
top_supply_layer = "M9"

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

[[timing.clock]]
name = ["apb_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# streams to the abutting memory partition
[[timing.port]]
name = ["opa_*", "opb_*", "res_*", "wmr_*", "wmw_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# stall from the cluster sequencer
[[timing.port]]
name = ["stall"]
modes = ["func"]
input_ns = [0.0, 0.380]

# APB
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# every port in scan shift, scan_en included
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# sustained forward workload, reduction depth 64 or more
[[goal]]
figure = "bench_mac_utilization_pct"
min = 95.0

# top outline at RTL freeze: the frozen tile array, 8 um channels and the south strip
[[goal]]
figure = "die_area_um2"
max = 75615.0
