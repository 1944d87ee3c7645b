# Tile sign-off with the tile reset testbench beside the top testbench

# The top testbench cannot see the tile's reset at its ports, so the mutants
# and coverage checks of the tile's RTL also run this bench of the tile alone
include = ["signoff/mte_tile.toml"]
name = "mte_tile-unit"

[[extra_bench]]
top = "mte_tile_reset_tb"
files = ["tests/unit/mte_tile_reset_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
