# Top timing repair behind the clock tree

# Read the constraints again with the tree built, so that port delays count
# from the mean clock arrival at the registers
set ::clock_tree_built 1

# Clock the operand branch ahead of the mean. The operand buffers take
# opa_data and opb_data through one input buffer, and hold at a port shares no
# clock path with its register, so it pays the 5% derates on the whole
# insertion delay besides the uncertainty. The branch, which clocks every
# register stage from those ports to the tile inputs, therefore moves up the
# tree until the median port path meets hold with the repair's margin, and no
# further. The tile inputs take up the lead.
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set operand_margin $::env(HOLD_SLACK_MARGIN)
set block [ord::get_db_block]
set roots {}
foreach inst [$block getInsts] {
  if {[string match *operand_clock_root* [$inst getName]]} {
    lappend roots [sta::db_to_sta_pin [$inst findITerm A]]
  }
}
if {$roots eq {}} {
  error "the clock tree has no operand branch"
}

# Sort the hold slacks of endpoints
proc hold_slacks {pins} {
  lsort -real [lmap path [find_timing_paths -path_delay min -to $pins -group_path_count [llength $pins] \
    -endpoint_path_count 1 -slack_max 1e6] {get_property $path slack}]
}

# Count slacks short of a margin
proc under {slacks margin} {
  set count 0
  foreach slack $slacks {
    if {$slack < $margin} {
      incr count
    }
  }
  return $count
}

# Find the operand port captures and the tile inputs
set port_captures {}
foreach pin [get_fanout -from [get_ports {opa_data* opb_data*}] -endpoints_only] {
  if {[get_property $pin lib_pin_name] eq "D"} {
    lappend port_captures $pin
  }
}
set tile_inputs [get_pins -filter "direction == input" u_tile_r*_c*/*]

# Count the port paths and tile inputs short of the margin, with the port
# budgets counted again from the mean that the lead moves
proc operand_misses {label operand_margin port_captures tile_inputs} {
  source $::env(CONSTRAINTS_SDC)
  set_propagated_clock [all_clocks]
  set port_slacks [hold_slacks $port_captures]
  set tile_slacks [hold_slacks $tile_inputs]
  set misses [expr {[under $port_slacks $operand_margin] + [under $tile_slacks $operand_margin]}]
  puts [format "Operand branch: %s, port paths median %.1f ps, worst %.1f ps, tile inputs worst %.1f ps, %d short of %s ps" \
    $label [lindex $port_slacks [expr {[llength $port_slacks] / 2}]] [lindex $port_slacks 0] [lindex $tile_slacks 0] \
    $misses $operand_margin]
  return [list $misses [lindex $port_slacks [expr {[llength $port_slacks] / 2}]]]
}

# Move the branch up while most port paths miss
set levels 0
lassign [operand_misses "0 levels up" $operand_margin $port_captures $tile_inputs] misses median
while {$median < $operand_margin && $levels < 5} {
  set driver [clock_driver [[sta::sta_to_db_pin [lindex $roots 0]] getNet]]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    break
  }
  set upstream [[$driver findITerm A] getNet]
  foreach pin $roots {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $upstream
  }
  estimate_parasitics -placement
  incr levels
  lassign [operand_misses "$levels levels up" $operand_margin $port_captures $tile_inputs] misses median
}

# Lengthen the branch's delay by one step: the newest delay buffer takes the
# next slower threshold voltage, or a new fast one goes in front of the roots
set delay_cells {BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_R}
proc lengthen {roots delay_cells} {
  set driver [clock_driver [[sta::sta_to_db_pin [lindex $roots 0]] getNet]]
  set master [[$driver getMaster] getName]
  set index [lsearch $delay_cells $master]
  if {[string match operand_clock_delay* [$driver getName]] && $index >= 0 && $index < [llength $delay_cells] - 1} {
    $driver swapMaster [[ord::get_db] findMaster [lindex $delay_cells $index+1]]
    estimate_parasitics -placement
    return [list swap $driver $master]
  }
  set net [[[sta::sta_to_db_pin [lindex $roots 0]] getNet] getName]
  insert_buffer -net $net -load_pins $roots -buffer_cell [lindex $delay_cells 0] \
    -buffer_name operand_clock_delay -net_name operand_clock_delay
  estimate_parasitics -placement
  return [list insert [clock_driver [[sta::sta_to_db_pin [lindex $roots 0]] getNet]] ""]
}

# Take one step back
proc shorten {roots step} {
  lassign $step kind buffer master
  if {$kind eq "swap"} {
    $buffer swapMaster [[ord::get_db] findMaster $master]
  } else {
    set input [[$buffer findITerm A] getNet]
    foreach pin $roots {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $input
    }
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  estimate_parasitics -placement
}

# Give back what the last step overshot, a delay step at a time, while the
# median port path still meets hold with the margin
set steps 0
while {$steps < 12} {
  set step [lengthen $roots $delay_cells]
  lassign [operand_misses "$levels levels up, [expr {$steps + 1}] delay steps" \
    $operand_margin $port_captures $tile_inputs] misses median
  if {$median < $operand_margin} {
    shorten $roots $step
    break
  }
  incr steps
}

# Midway between early and late, as sign-off takes a register's arrival
proc midway_arrivals {pins scene} {
  set arrivals {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend arrivals [expr {($early + $late) / 2}]
    }
  }
  return $arrivals
}

# Collect the registers and those at ports
set registers {}
foreach pin [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins] {
  if {![get_property [$pin instance] is_macro]} {
    lappend registers $pin
  }
}
set port_registers {}
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {core_clk apb_clk core_rst_n apb_rst_n}} {
    lappend inputs $port
  }
}
foreach pin [get_fanout -from $inputs -endpoints_only] {
  set clock_pin [get_pins -quiet -of_objects [$pin instance] -filter "is_register_clock"]
  if {$clock_pin ne ""} {
    lappend port_registers [get_full_name $clock_pin]
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {[get_property $pin is_register_clock]} {
    lappend port_registers [get_full_name $pin]
  }
}
set port_registers [get_pins [lsort -unique $port_registers]]

# Keep within the skew budgets, with delay buffers again. Sign-off holds the
# registers at ports within 5% of the period of the mean arrival, of which a
# quarter is kept for routing. The top's own budget is 70 ps across its
# registers and the tiles' entries, of which 10 ps is kept for the entries,
# which came up to 5 ps after the registers, and for routing.
set port_bound [expr {0.75 * 0.05 * [get_property [get_clocks core_clk] period]}]
set skew_bound [expr {70 - 10}]
proc lead_excess {registers port_registers port_bound skew_bound} {
  set excess 0
  set leads {}
  foreach scene {slow fast} {
    set all [midway_arrivals $registers $scene]
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set lead [expr {$mean - [tcl::mathfunc::min {*}[midway_arrivals $port_registers $scene]]}]
    set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
    puts [format "Operand branch: %s, port registers lead the mean by up to %.1f ps against %.1f ps, register skew %.1f ps against %.1f ps" \
      $scene $lead $port_bound $skew $skew_bound]
    if {$lead > $port_bound || $skew > $skew_bound} {
      set excess 1
    }
    lappend leads $lead
  }
  return [list $excess [lindex $leads 0]]
}

set step {}
while {$steps < 18} {
  lassign [lead_excess $registers $port_registers $port_bound $skew_bound] excess lead
  if {!$excess} {
    break
  }
  set step [lengthen $roots $delay_cells]
  incr steps
}

# Give back part of an inserted step that overshot the bound by over 3 ps. The branch's roots
# on the faster threshold voltage lead by 2 to 3 ps more, and every ps of lead is hold margin
# on the port paths.
if {[lindex $step 0] eq "insert" && $lead < $port_bound - 3} {
  set faster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
  set swapped {}
  foreach pin $roots {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    lappend swapped $inst [[$inst getMaster] getName]
    $inst swapMaster $faster
  }
  estimate_parasitics -placement
  if {[lindex [lead_excess $registers $port_registers $port_bound $skew_bound] 0]} {
    foreach {inst master} $swapped {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    estimate_parasitics -placement
    puts "Operand branch: the roots stay on their threshold voltage"
  } else {
    puts "Operand branch: the roots take the faster threshold voltage"
  }
}
puts "Operand branch: $levels levels up and $steps delay steps"

source [file join [file dirname [info script]] hold_cells.tcl]

# Repair in shift first. The tester's clock drives both clock pins there, so
# chain 0's step from apb_clk to core_clk flops is timed only in this mode, and
# scan_en is a live input that needs its own tree.
set ::env(SIGNOFF_MODE) shift
source $::env(CONSTRAINTS_SDC)
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -from [get_clocks core_clk] -to [get_clocks apb_clk]
unset_path_exceptions -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_propagated_clock [all_clocks]

# Keep the port buffers. Repair removes buffers on paths short of setup, and
# took those of two wmr_data inputs, which sign-off wants buffered.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^(input|output)[0-9]+$|^scan_out_buffer_} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Buffer scan_en beside its pin. The flow gives a port under case analysis no
# input buffer.
set pin_box [[$block findBTerm scan_en] getBBox]
set pin_x [ord::dbu_to_microns [expr {[$pin_box xMax] + 1000}]]
set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -location [list $pin_x $pin_y] \
  -buffer_name scan_en_input -net_name scan_en_tree

# Delay the apb_clk tree to the mean latency of the core_clk tree. The tester
# drives both clock pins in shift, and the two trees would otherwise stand some
# 250 ps apart, which hold buffers would have to make up on every path from
# apb_clk to core_clk registers.
estimate_parasitics -placement
set apb_net [[$block findBTerm apb_clk] getNet]
set apb_box [[$block findBTerm apb_clk] getBBox]
set apb_at [list [ord::dbu_to_microns [expr {[$apb_box xMax] + 1000}]] \
  [ord::dbu_to_microns [expr {([$apb_box yMin] + [$apb_box yMax]) / 2}]]]
set core_latency [mean_clock_arrival core_clk slow]
set delays 0
while {[set gap [expr {$core_latency - [mean_clock_arrival apb_clk slow]}]] > 10 && $delays < 40} {
  insert_buffer -net [$apb_net getName] -buffer_cell BUFx4_ASAP7_75t_L -location $apb_at \
    -buffer_name apb_clk_delay -net_name apb_clk_delay
  incr delays
  estimate_parasitics -placement
}
puts [format "apb_clk delayed by %d buffers, %.1f ps short of the core_clk mean latency of %.1f ps" \
  $delays $gap $core_latency]

repair_design_helper
repair_timing_helper -setup
repair_hold
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Then func, which holds scan_en and keeps the two clocks apart
unset ::env(SIGNOFF_MODE)
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
repair_timing_helper -setup
repair_hold

# Legalize the new and resized cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
