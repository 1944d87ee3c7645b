# Top with functional ECO eco1 on the routed release 1.2 top

include = "signoff/mte_top.common.toml"
design = "designs/mte_top_eco1.json"

[vars]
eco_results = "build/eco1/layout"

[files]
synth = "build/eco1/synth/mte_top.v"
def = "$eco_results/6_final.def"
gds = "$eco_results/6_final.gds"

# The flush and its acknowledge cross like the request and its acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cfg_flush", "u_job_sync.core_flush_ack"]
modes = ["func"]
reason = "the flush after an APB reset and the core's acknowledge of it are levels, each sampled by a two-flop synchronizer in the other domain"

[frozen]
start = "build/mte_top/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "eco1 adds seven registers (the flush and its handshake state, the flush synchronizer in the core, the core's flush acknowledge and its synchronizer back), which join the clock tree as new sinks, so clock_tree is not kept; every start cell keeps its place"

# Goals of the planned change: seven flops and twelve gates, no start cell moved or removed,
# and the 33 nets whose pins change, with room for three delay cells that hold repair may add
# and for neighbours that the router rips up
[[goal]]
figure = "cells_added"
max = 22

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 50
# Abstract and timing models that integration reads, copied from make handoff
[[rebuilt]]
committed = "views/mte_top.lef"
built = "build/handoff/mte_top.lef"

[[rebuilt]]
committed = "views/mte_top_*.lib"
built = "build/handoff/mte_top_*.lib"

# The new trials of run resets and run slow_core fail on the RTL of release 1.2
[[fault]]
patch = "tests/faults/eco1_release_1_2_rtl.patch"
build = "make eco-rtl"
fails = "bench"
