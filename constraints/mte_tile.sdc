# Kayes-MTE tile constraints

# Select the mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "SIGNOFF_MODE is $mode, and only func and shift are defined"
}

# Create the clock
if {$mode eq "func"} {
    set period 833
} else {
    set period 10000
}
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold scan_en low in func only, so that shift times the enable and its
# transition into capture on every scan flop and clock gate.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# Set drivers and loads. A timing view of the tile is written without the
# driving cell, because the view would count its delay into every arc.
if {![info exists ::env(BLOCK_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Limit fanout, which Liberty leaves open. At 44 loads a BUFx4 at SS stays
# within its slew limit with room for the wire to the farthest load.
set_max_fanout 44 [current_design]

# Measure port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Share each period with the top. A -max budget is what flat timing of
# release 1.3 gives the port in its worst tile, plus 70.1 ps for a new layout
# of either level, rounded up to 5 ps. A -min budget is what it gives less
# 32.9 ps at SS or 16.9 ps at FF, rounded down to 5 ps, and never above 0.
# That hold margin counts how far a new top moved a top register against the
# tile it drives or captures, not only the spread of the tile clock pins.
# Sign-off holds inputs to at least half the period and outputs to at least
# 70% of it, and those shares stand wherever the figure is lower.
set input_share [expr {0.5 * $period}]
set output_share [expr {0.7 * $period}]

# Choose the latest arrivals. In shift every port but scan_en keeps its share
# of the 10 ns, and scan_en arrives through the top's own tree behind a 5 ns
# port budget, so it gets 70%.
if {$mode eq "func"} {
    set operand_delay 580
    set control_delay 460
    set format_delay 510
    set stall_delay 450
    set reset_delay 420
    set scan_in_delay 600
    set scan_en_delay $input_share
} else {
    set operand_delay $input_share
    set control_delay $input_share
    set format_delay $input_share
    set stall_delay $input_share
    set reset_delay $input_share
    set scan_in_delay $input_share
    set scan_en_delay $output_share
}

# Row and column operands, repeated from the launch registers in the strip.
# The maximum is 580 ps rather than 565 ps, because synthesis at 565 and
# 570 ps sized the tile beyond its frozen outline. Only the column bus arrives
# early enough at FF to need a negative minimum.
set_input_delay {*}$core -max $operand_delay [get_ports {row_data* col_data*}]
set_input_delay {*}$core -min -10 [get_ports col_data*]
set_input_delay {*}$core -min 0 [get_ports row_data*]

# Row control, launched beside the row bus. ctl_first reaches tile r0_c1
# early at FF, and the group shares its minimum.
set_input_delay {*}$core -max $control_delay [get_ports ctl_*]
set_input_delay {*}$core -min -5 [get_ports ctl_*]

# Format, from the top's registers for the tile column
set_input_delay {*}$core -max $format_delay [get_ports fmt_*]
set_input_delay {*}$core -min 0 [get_ports fmt_*]

# Stall, from the replica of the tile column
set_input_delay {*}$core -max $stall_delay [get_ports stall_in]
set_input_delay {*}$core -min 0 [get_ports stall_in]

# Reset, from the top's reset register for the tile column
set_input_delay {*}$core -max $reset_delay [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Drain chain. The link from the tile to the north takes far less than its
# share, which keeps the two budgets of a link above a period. The drain
# collector clocks late against the tiles of row 0, and later still in a new
# top, so outputs need a negative minimum. At -75 ps, which the top tree's
# 50 ps bound would ask for, the tile cannot hold them at FF within the 70%
# share.
set_input_delay {*}$core -max $input_share [get_ports drain_in*]
set_input_delay {*}$core -min 0 [get_ports drain_in*]
set_output_delay {*}$core -max $output_share [get_ports drain_out*]
set_output_delay {*}$core -min -50 [get_ports drain_out*]

# Scan. In func scan_en is held at 0, and its budget only steers the layout's
# repair, which times it there.
set_input_delay {*}$core -max $scan_in_delay [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_input_delay {*}$core -max $scan_en_delay [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_output_delay {*}$core -max $output_share [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
