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

# Share each period with the top. Every input is launched by a top register
# (broadcast launch, stall replica, reset synchronizer) or by the drain register
# of the tile above, and every output is caught by the top's drain collector or
# by the drain register of the tile below. The longest top route, a row bus from
# the strip to tile r3_c3 over about 400 um of repeated wire, needs some 300 ps
# with clock to output, so inputs may arrive at 50% of the period. drain_out
# leaves its register at the south edge through one buffer, so outputs must
# leave by 30%, and a channel of 10 um or the route to the strip gets the rest.
set input_delay [expr {0.5 * $period}]
set output_delay [expr {0.7 * $period}]

# Row and column operands, control, stall and reset
set operand_inputs [get_ports {row_data* col_data* ctl_* fmt_* stall_in rst_n}]
set_input_delay {*}$core -max $input_delay $operand_inputs
set_input_delay {*}$core -min 0 $operand_inputs

# Drain chain
set_input_delay {*}$core -max $input_delay [get_ports drain_in*]
set_input_delay {*}$core -min 0 [get_ports drain_in*]
set_output_delay {*}$core -max $output_delay [get_ports drain_out*]
set_output_delay {*}$core -min 0 [get_ports drain_out*]

# Scan
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -max $input_delay $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max $output_delay [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
