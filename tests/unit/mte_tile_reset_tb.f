rtl/mte_pkg.sv
rtl/mte_clock_gate.sv
rtl/mte_fp8_decode.sv
rtl/mte_fp8_multiplier.sv
rtl/mte_exponent_max.sv
rtl/mte_product_align.sv
rtl/mte_product_sum.sv
rtl/mte_sum_normalize.sv
rtl/mte_accumulator.sv
rtl/mte_tile_column.sv
rtl/mte_drain_link.sv
rtl/mte_tile.sv
tb/models/ICGx2_ASAP7_75t_L.sv
tests/unit/mte_tile_reset_tb.sv
