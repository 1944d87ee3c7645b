# Tile sign-off

# Take the supply sources at the top's M8 landing points on the M5 straps,
# which the layout flow writes, so that the drop along the straps counts here
include = ["signoff/mte_tile.limits.toml", "signoff/mte_tile.landing.toml"]
design = "designs/mte_tile.json"

[files]
synth = "build/mte_tile/synth/mte_tile.v"
def = "build/mte_tile/layout/6_final.def"
gds = "build/mte_tile/pnr/results/asap7/mte_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mte_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mte_tile.sdc"]

# Least port budgets: inputs arrive no earlier than half the period and
# outputs leave no later than 30% of it. constraints/mte_tile.sdc takes each
# group's budget from the top's flat timing, at or beyond these shares.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 70.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into two chains in layout; the RTL ties scan_out low"

# At LANES = 8 a k-step takes a single pass, so the pass bit selects no lane
# half and synthesis drops it; LANES = 4 reads it
[[allow]]
what = "unread_input"
names = ["ctl_pass"]
reason = "the pass bit selects the lane half only at LANES = 4"

# Abstract and timing models that integration reads, copied from make handoff
[[rebuilt]]
committed = "views/mte_tile.lef"
built = "build/handoff/mte_tile.lef"

[[rebuilt]]
committed = "views/mte_tile_*.lib"
built = "build/handoff/mte_tile_*.lib"
