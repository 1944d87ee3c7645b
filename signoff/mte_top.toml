include = "signoff/mte_top.common.toml"
design = "designs/mte_top.json"

[vars]
layout_def = "build/mte_top/layout/6_final.def"

[files]
synth = "build/mte_top/synth/mte_top.v"
def = "$layout_def"
gds = "build/mte_top/pnr/results/asap7/mte_top/base/6_final.gds"
