# Kayes-MTE top constraints

# Select the mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "SIGNOFF_MODE is $mode, and only func and shift are defined"
}

# Create the clocks
if {$mode eq "func"} {
    set core_period 833
} else {
    set core_period 10000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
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

# Set drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Limit fanout, which Liberty leaves open. At 44 loads a BUFx4 at SS stays
# within its slew limit with room for the wire to the farthest load.
set_max_fanout 44 [current_design]

# Measure port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# Choose the budgets. In func the scan ports carry nothing that is used, since
# scan_en is low and the tester reads scan_out only in shift, but they stay
# timed. Each chain starts and ends on a flop in the strip's west end, beside
# its pins, so the inside needs little more than a clock-to-output and one
# buffer, and the outside gets 70% of the period for the wire to the chip's
# scan multiplexer.
if {$mode eq "func"} {
    set stream_delay 330
    set stall_delay 380
    set scan_delay [expr {0.7 * $core_period}]
} else {
    set stream_delay 5000
    set stall_delay 5000
    set scan_delay 5000
}
set apb_delay 5000

# Operand, result and weight streams
set stream_inputs [get_ports {opb_valid opb_data* opa_valid opa_data* res_ready wmr_valid wmr_data* wmw_ready}]
set stream_outputs [get_ports {opb_ready opa_ready res_valid res_data* wmr_ready wmw_valid wmw_data*}]
set_input_delay {*}$core -max $stream_delay $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max $stream_delay $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# Stall
set_input_delay {*}$core -max $stall_delay [get_ports stall]
set_input_delay {*}$core -min 0 [get_ports stall]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max $apb_delay $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max $apb_delay $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -max $scan_delay $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Bound the crossings between core_clk and apb_clk in func. Every path between
# them ends in a two-flop synchronizer or in a register that the request and
# acknowledge handshake holds stable, so hold is not checked. One core_clk
# period keeps the bits of each Gray count and of the held configuration
# within one cycle of each other. In shift the tester's scan clock drives both
# clock pins, so the two clocks are timed together there, and the chain that
# passes from apb_clk to core_clk flops gets its setup and hold checks.
set crossing_bound 833
if {$mode eq "func"} {
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
    set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
}

# Bound the asynchronous reset inputs. Each pin reaches only the first stage
# of its reset synchronizer, so hold is not checked there either.
set reset_inputs [get_ports {core_rst_n apb_rst_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
