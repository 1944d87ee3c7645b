# Top sign-off

include = "signoff/mte_top.common.toml"
design = "designs/mte_top.json"

[vars]
layout_def = "build/mte_top/layout/6_final.def"

[files]
synth = "build/mte_top/synth/mte_top.v"
def = "$layout_def"
gds = "build/mte_top/pnr/results/asap7/mte_top/base/6_final.gds"

# Abstract and timing models that integration reads, copied from make handoff
[[rebuilt]]
committed = "views/mte_top.lef"
built = "build/handoff/mte_top.lef"

[[rebuilt]]
committed = "views/mte_top_*.lib"
built = "build/handoff/mte_top_*.lib"

# The APB reset trials of runs resets and slow_core fail on the crossing of release 1.2
[[fault]]
patch = "tests/faults/release_1_2_crossing.patch"
fails = "bench"

# The second-reset trials of runs resets and slow_core fail on the flush of release 2.0
[[fault]]
patch = "tests/faults/release_2_0_flush.patch"
fails = "bench"

# The trials of runs reset_count and power_up_start fail on the block count of release 2.1
[[fault]]
patch = "tests/faults/release_2_1_block_count.patch"
fails = "bench"
