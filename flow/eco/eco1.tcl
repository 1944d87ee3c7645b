# Functional ECO eco1 on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_start.odb eco1_start.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set touched {}
set added {}

# Find a start instance and the net on one of its pins
proc start_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: no instance $name in the start database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco1: [$inst getName]/$pin is unconnected"
  }
  return $net
}

# Check that a start gate is the one that the change expects
proc expect_gate {inst master_pattern pins} {
  if {![string match $master_pattern [[$inst getMaster] getName]]} {
    error "eco1: [$inst getName] is [[$inst getMaster] getName], expected $master_pattern"
  }
  foreach {pin net} $pins {
    if {[pin_net $inst $pin] ne $net} {
      error "eco1: [$inst getName]/$pin is on [[pin_net $inst $pin] getName], expected [$net getName]"
    }
  }
}

# Move a pin to another net, and mark both nets for rerouting
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::touched $old
  }
  $iterm connect $net
  lappend ::touched $net
}

# Add a cell at its anchor's place; legalization moves it later
proc add_cell {name master anchor} {
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "eco1: no master $master"
  }
  set inst [odb::dbInst_create $::block $lib_master $name]
  set location [$anchor getLocation]
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

# Legalize the added cells with every start cell locked, so that only they move
proc legalize_added {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::added $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Find the hold endpoints through the given pins below a margin, in func and then in
# shift, where the scan clock drives both clock pins and the crossings between apb_clk
# and core_clk are timed paths
proc hold_endpoints_below {pins margin} {
  set endpoints [dict create]
  foreach mode {func shift} {
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    source $::env(CONSTRAINTS_SDC)
    if {$mode eq "shift"} {
      # Clear what the func constraints left: the enable's case and the bounds between the clocks
      unset_case_analysis [get_ports scan_en]
      unset_path_exceptions -from [get_clocks core_clk] -to [get_clocks apb_clk]
      unset_path_exceptions -from [get_clocks apb_clk] -to [get_clocks core_clk]
    }
    set_propagated_clock [all_clocks]
    puts "eco1: hold through the new cells in $mode"
    report_checks -path_delay min -through $pins -group_path_count 3 -digits 1
    foreach path [find_timing_paths -through $pins -path_delay min -group_path_count 10 -slack_max $margin] {
      set endpoint [get_property $path endpoint]
      dict set endpoints [get_full_name $endpoint] $endpoint
    }
  }
  return $endpoints
}

# Put a delay cell before each endpoint in an incremental round, and clear the wires of
# the nets that it splits
proc add_delay_cells {endpoints} {
  global_route -start_incremental
  set delay_cell [get_lib_cells HB1xp67_ASAP7_75t_L]
  unset_dont_use $delay_cell
  dict for {name endpoint} $endpoints {
    set buffer [insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $endpoint \
      -buffer_name eco1_hold -net_name eco1_n_hold]
    if {[catch {get_full_name $buffer} buffer_name]} {
      set buffer_name [$buffer getName]
    }
    set inst [$::block findInst $buffer_name]
    lappend ::added $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco1: delay cell $buffer_name before $name"
  }
  set_dont_use $delay_cell
  global_connect
  legalize_added
  global_route -end_incremental
  estimate_parasitics -global_routing
}

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

# Find the registers and nets that the change reads
set req_sync [start_inst {u_job_sync.u_req_sync.stage_q\[1\]$_DFF_P_}]
set req_previous [start_inst {u_job_sync.req_previous$_DFF_P_}]
set core_busy [start_inst {u_job_sync.core_busy$_DFFE_PP_}]
set core_ack [start_inst {u_job_sync.core_ack$_DFF_P_}]
set cfg_req [start_inst {u_apb_regs.cfg_req$_DFFE_PP_}]
set ack_sync [start_inst {u_apb_regs.u_ack_sync.stage_q\[1\]$_DFF_P_}]
set busy_sync [start_inst {u_apb_regs.u_busy_sync.stage_q\[1\]$_DFF_P_}]
set core_reset_sync [start_inst {u_apb_regs.u_core_reset_sync.stage_q\[1\]$_DFF_P_}]
set apb_reset_sync [start_inst {u_apb_reset_sync.stage_q\[1\]$_DFF_P_}]

set req_sync_n [pin_net $req_sync QN]
set req_previous_n [pin_net $req_previous QN]
set core_busy_n [pin_net $core_busy QN]
set cfg_req_n [pin_net $cfg_req QN]
set ack_sync_n [pin_net $ack_sync QN]
set busy_sync_n [pin_net $busy_sync QN]
set core_reset_sync_n [pin_net $core_reset_sync QN]
set apb_reset [pin_net $apb_reset_sync QN]

# Find the start gates that the change edits
# The core's request term (req_sync and rst_n) drives core_ack and every copy of capture.
set request_term [pin_net $core_ack D]
set request_gate [[$request_term getFirstOutput] getInst]
expect_gate $request_gate NOR2* [list A $req_sync_n]

# The APB side's idle term is ~cfg_req & ~ack_sync & ~busy_sync, which STATUS.BUSY and
# the START decision read.
set idle_gate {}
foreach iterm [$cfg_req_n getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match AND3* [[$inst getMaster] getName]]} {
    set inputs [lsort [list [[pin_net $inst A] getName] [[pin_net $inst B] getName] [[pin_net $inst C] getName]]]
    if {$inputs eq [lsort [list [$cfg_req_n getName] [$ack_sync_n getName] [$busy_sync_n getName]]]} {
      lappend idle_gate $inst [[$iterm getMTerm] getName]
    }
  }
}
if {[llength $idle_gate] != 2} {
  error "eco1: expected one idle gate on [$cfg_req_n getName], found [expr {[llength $idle_gate] / 2}]"
}

# The request's hold term is ~core_reset_sync & ~ack_sync & rst_n
set request_next [[pin_net $cfg_req D] getFirstOutput]
set request_next_gate [$request_next getInst]
expect_gate $request_next_gate AO21* {}
set hold_gate [[[pin_net $request_next_gate A2] getFirstOutput] getInst]
expect_gate $hold_gate AND3* [list A $core_reset_sync_n B $ack_sync_n]
puts "eco1: request term [$request_gate getName], idle gate [[lindex $idle_gate 0] getName], hold gate [$hold_gate getName]"

# Remove the fill cells, so that the new cells find free sites
remove_fillers

# Start incremental global routing before the netlist changes
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Add the flush register, its synchronizer in the core, the core's flush acknowledge
# and its synchronizer back on the APB side
set scan_core [pin_net $core_ack SE]
set scan_apb [pin_net $cfg_req SE]
set clock_core [pin_net $core_ack CLK]
set clock_apb [pin_net $cfg_req CLK]
set flush [add_cell {u_apb_regs.cfg_flush$_DFFE_PP_} SDFHx1_ASAP7_75t_L $cfg_req]
set raised [add_cell {u_apb_regs.flush_raised$_DFFE_PP_} SDFHx1_ASAP7_75t_L $cfg_req]
set flush_stage0 [add_cell {u_job_sync.u_flush_sync.stage_q\[0\]$_DFF_P_} SDFHx1_ASAP7_75t_L $core_ack]
set flush_stage1 [add_cell {u_job_sync.u_flush_sync.stage_q\[1\]$_DFF_P_} SDFHx1_ASAP7_75t_L $core_ack]
set flush_ack [add_cell {u_job_sync.core_flush_ack$_DFF_P_} SDFHx1_ASAP7_75t_L $core_ack]
set ack_stage0 [add_cell {u_apb_regs.u_flush_ack_sync.stage_q\[0\]$_DFF_P_} SDFHx1_ASAP7_75t_L $ack_sync]
set ack_stage1 [add_cell {u_apb_regs.u_flush_ack_sync.stage_q\[1\]$_DFF_P_} SDFHx1_ASAP7_75t_L $ack_sync]
foreach register [list $flush_stage0 $flush_stage1 $flush_ack] {
  move_pin $register CLK $clock_core
  move_pin $register SE $scan_core
}
foreach register [list $flush $raised $ack_stage0 $ack_stage1] {
  move_pin $register CLK $clock_apb
  move_pin $register SE $scan_apb
}

# Name the outputs; the scan flops give only QN, so each D takes an inverter
foreach {register name} [list $flush cfg_flush $raised flush_raised $flush_stage0 flush_stage0 $flush_stage1 flush_sync \
    $flush_ack flush_ack $ack_stage0 flush_ack_stage0 $ack_stage1 flush_ack_sync] {
  set inverted($name) [add_net eco1_n_${name}_n]
  move_pin $register QN $inverted($name)
}

proc add_inverter {name input anchor} {
  set cell [add_cell eco1_$name INVx1_ASAP7_75t_L $anchor]
  set output [add_net eco1_n_$name]
  move_pin $cell A $input
  move_pin $cell Y $output
  return $output
}

# Run the flush handshake after an APB reset:
# flush_raised_next = rst_n & (flush_raised | ~flush_ack_sync)
# cfg_flush_next = rst_n & ~flush_ack_sync & (~flush_raised | cfg_flush)
set apb_reset_n [pin_net $hold_gate C]
set flush_true [add_inverter cfg_flush $inverted(cfg_flush) $cfg_req]
set raised_true [add_inverter flush_raised $inverted(flush_raised) $cfg_req]
set flush_ack_true [add_inverter flush_ack_sync $inverted(flush_ack_sync) $ack_sync]
set raised_next [add_net eco1_n_flush_raised_next]
set raised_logic [add_cell eco1_flush_raised_next AOI21x1_ASAP7_75t_R $cfg_req]
move_pin $raised_logic A1 $inverted(flush_raised)
move_pin $raised_logic A2 $flush_ack_true
move_pin $raised_logic B $apb_reset
move_pin $raised_logic Y $raised_next
move_pin $raised D $raised_next
set flush_next [add_net eco1_n_cfg_flush_next]
set flush_logic [add_cell eco1_cfg_flush_next OA211x2_ASAP7_75t_R $cfg_req]
move_pin $flush_logic A1 $inverted(flush_raised)
move_pin $flush_logic A2 $flush_true
move_pin $flush_logic B $inverted(flush_ack_sync)
move_pin $flush_logic C $apb_reset_n
move_pin $flush_logic Y $flush_next
move_pin $flush D $flush_next

# Synchronize the flush in the core and register it as the flush acknowledge
move_pin $flush_stage0 D $flush_true
move_pin $flush_stage1 D [add_inverter flush_stage0 $inverted(flush_stage0) $core_ack]
move_pin $flush_ack D [add_inverter flush_sync $inverted(flush_sync) $core_ack]

# Synchronize the flush acknowledge on the APB side
move_pin $ack_stage0 D [add_inverter flush_ack $inverted(flush_ack) $ack_sync]
move_pin $ack_stage1 D [add_inverter flush_ack_stage0 $inverted(flush_ack_stage0) $ack_sync]

# Acknowledge the request with no reset: core_ack_next = req_sync
move_pin $core_ack D [add_inverter req_sync $req_sync_n $core_ack]

# Take no request while busy: the request term and every capture copy gain ~core_busy
set request_raw [add_net eco1_n_request_raw]
move_pin $request_gate Y $request_raw
set capture_gate [add_cell eco1_capture_idle AND2x2_ASAP7_75t_R $request_gate]
move_pin $capture_gate A $request_raw
move_pin $capture_gate B $core_busy_n
move_pin $capture_gate Y $request_term

# Count the flush as busy: ~cfg_req in the idle term becomes
# ~cfg_req & flush_raised & ~cfg_flush & ~flush_ack_sync
set idle_request [add_net eco1_n_idle_request]
set idle_logic [add_cell eco1_idle_request AND4x1_ASAP7_75t_R $cfg_req]
move_pin $idle_logic A $cfg_req_n
move_pin $idle_logic B $raised_true
move_pin $idle_logic C $inverted(cfg_flush)
move_pin $idle_logic D $inverted(flush_ack_sync)
move_pin $idle_logic Y $idle_request
move_pin [lindex $idle_gate 0] [lindex $idle_gate 1] $idle_request

# Keep the request through a core reset: its hold term reads ~ack_sync on both pins
move_pin $hold_gate A $ack_sync_n

# Stitch the new registers into the chains ahead of core_ack and cfg_req
move_pin $flush_stage0 SI [pin_net $core_ack SI]
move_pin $flush_stage1 SI $inverted(flush_stage0)
move_pin $flush_ack SI $inverted(flush_sync)
move_pin $core_ack SI $inverted(flush_ack)
move_pin $flush SI [pin_net $cfg_req SI]
move_pin $raised SI $inverted(cfg_flush)
move_pin $ack_stage0 SI $inverted(flush_raised)
move_pin $ack_stage1 SI $inverted(flush_ack_stage0)
move_pin $cfg_req SI $inverted(flush_ack_sync)

# Connect the supplies of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Legalize the new cells with every start cell locked
legalize_added
foreach inst $added {
  puts "eco1: placed [$inst getName] ([[$inst getMaster] getName]) at [lmap value [$inst getLocation] {expr {double($value) / $dbu}}]"
}
check_placement -verbose

# Reroute the nets whose pins changed
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco1: [llength $added] cells added, [llength $touched] nets to reroute"
global_route -end_incremental

# Report the paths through the new cells on the global routes
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set new_pins [get_pins -of_objects [get_cells [lmap inst $added {$inst getName}]] -filter "direction == input"]
report_checks -path_delay max -through $new_pins -group_path_count 5 -digits 1
report_checks -path_delay min -through $new_pins -group_path_count 5 -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Stop on a setup miss through the new cells, which only resizing start cells could mend
set setup_misses [find_timing_paths -through $new_pins -path_delay max -group_path_count 10 -slack_max 0.0]
if {[llength $setup_misses] > 0} {
  error "eco1: [llength $setup_misses] setup misses through the new cells at global route"
}

# Find and mend hold through the new cells below the flow's hold margin on global routes
set hold_margin $::env(HOLD_SLACK_MARGIN)
set hold_endpoints [hold_endpoints_below $new_pins $hold_margin]
puts "eco1: [dict size $hold_endpoints] hold endpoints through the new cells below $hold_margin ps at global route"
if {[dict size $hold_endpoints] > 0} {
  add_delay_cells $hold_endpoints
}

# Route the changed nets
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco1_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Check hold through the new cells again on the extracted wires, since the estimate on
# global routes can miss by more than the margin, and mend what falls below it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco1.spef
read_spef $::env(RESULTS_DIR)/5_eco1.spef
set hold_endpoints [hold_endpoints_below $new_pins $hold_margin]
puts "eco1: [dict size $hold_endpoints] hold endpoints through the new cells below $hold_margin ps on the routed wires"
if {[dict size $hold_endpoints] > 0} {
  add_delay_cells $hold_endpoints
  detailed_route {*}$route_args
}

# Fill and write the database as the routed stage of this variant
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb

# Write the chain report of this variant: the base report with the new registers ahead of
# core_ack and cfg_req
set insertions [dict create \
  {u_job_sync.core_ack$_DFF_P_} [list $flush_stage0 $flush_stage1 $flush_ack] \
  {u_apb_regs.cfg_req$_DFFE_PP_} [list $flush $raised $ack_stage0 $ack_stage1]]
set base_report [file join [file dirname $::env(REPORTS_DIR)] base scan_chains.rpt]
set input [open $base_report]
set chains {}
set inserted 0
foreach line [split [string trimright [read $input] "\n"] "\n"] {
  if {[regexp {^chain (\d+) length (\d+) inversions (\d+) head (\d+) tail (\d+) (.*)$} $line -> index length inversions head tail rest]} {
    lappend chains [dict create index $index length $length head $head tail $tail rest $rest lines {} in_tail 0]
    continue
  }
  set chain [lindex $chains end]
  set name [string trim $line]
  if {$name eq "(tiles)"} {
    dict set chain in_tail 1
  }
  if {[dict exists $insertions $name]} {
    foreach inst [dict get $insertions $name] {
      dict lappend chain lines "  [$inst getName]"
      dict incr chain length
      dict incr chain [expr {[dict get $chain in_tail] ? "tail" : "head"}]
      incr inserted
    }
  }
  dict lappend chain lines $line
  lset chains end $chain
}
close $input
if {$inserted != 7} {
  error "eco1: placed $inserted of the 7 new registers in the chain report"
}
set output [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach chain $chains {
  dict with chain {
    puts $output "chain $index length $length inversions $length head $head tail $tail $rest"
    puts $output [join $lines "\n"]
  }
}
close $output
puts "eco1: wrote $::env(REPORTS_DIR)/scan_chains.rpt"
