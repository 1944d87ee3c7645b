# Top with metal-only ECO eco2 on the routed release 2.0 top

include = "signoff/mte_top.common.toml"
design = "designs/mte_top_eco2.json"

[vars]
eco_results = "build/eco2/layout"

[files]
synth = "build/eco2/synth/mte_top.v"
def = "$eco_results/6_final.def"
gds = "$eco_results/6_final.gds"

[frozen]
start = "build/mte_top/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
reason = "eco2 takes six spare cells of cluster apb_0 and changes only signal wires and vias; the taken flip-flop stays on the apb_clk leaf that the tree built for it, so the clock tree keeps its cells, places and sinks"

# Goals of the planned change, set before its first layout run: no cell added, removed,
# resized or moved, and at most 28 nets rerouted. The plan changes the pins of 14 nets (the
# acknowledge's inverted level, its three readers' new net, the six new nets between the taken
# spares, flush_raised's two levels, cfg_flush's inverted level, rst_n, the scan enable and the
# cluster's two tie nets); four spare delay cells stand in reserve for hold, one more net each;
# and ten more nets are room for neighbours that the detailed router rips up and reroutes.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 28

# Abstract and timing models that integration reads, copied from make handoff
[[rebuilt]]
committed = "views/mte_top.lef"
built = "build/handoff/mte_top.lef"

[[rebuilt]]
committed = "views/mte_top_*.lib"
built = "build/handoff/mte_top_*.lib"

# The new second-reset trials of runs resets and slow_core fail on the RTL of release 2.0
[[fault]]
patch = "tests/faults/eco2_release_2_0_rtl.patch"
build = "make eco-rtl"
fails = "bench"
