# Metal-only ECO eco2 on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco2_start.odb eco2_start.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set touched {}
set taken {}

# Find a start instance and the net on one of its pins
proc start_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco2: no instance $name in the start database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco2: [$inst getName]/$pin is unconnected"
  }
  return $net
}

proc driver_inst {net} {
  set iterm [$net getFirstOutput]
  if {$iterm eq "NULL"} {
    error "eco2: [$net getName] has no driver"
  }
  return [$iterm getInst]
}

# Check that a start gate is the one that the change expects
proc expect_gate {inst master_pattern pins} {
  if {![string match $master_pattern [[$inst getMaster] getName]]} {
    error "eco2: [$inst getName] is [[$inst getMaster] getName], expected $master_pattern"
  }
  foreach {pin net} $pins {
    if {[pin_net $inst $pin] ne $net} {
      error "eco2: [$inst getName]/$pin is on [[pin_net $inst $pin] getName], expected [$net getName]"
    }
  }
}

# Move a pin to another net, and mark both nets for rerouting
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
    }
    $iterm disconnect
    lappend ::touched $old
  }
  $iterm connect $net
  lappend ::touched $net
}

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

# Read the spare plan: role and cell, one a line
set plan_file [file join [file dirname [file normalize [info script]]] .. .. eco eco2 spares.txt]
set plan [dict create]
set input [open $plan_file]
foreach line [split [read $input] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  dict set plan [lindex $line 0] [lindex $line 1]
}
close $input

# A trial can take the same cells from another cluster
if {[info exists ::env(ECO_CLUSTER)]} {
  dict for {role name} $plan {
    regsub {^spare_[a-z]+_\d+_} $name "spare_$::env(ECO_CLUSTER)_" name
    dict set plan $role $name
  }
}

# Take a spare: check that it is still unused, with every input on its cluster's tie nets
# and its output open, and clear its dont_touch
proc take_spare {role} {
  set name [dict get $::plan $role]
  set inst [start_inst $name]
  regexp {^spare_([a-z]+_\d+)_} $name -> cluster
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        error "eco2: spare $name/$pin already drives [$net getName]"
      }
    } elseif {$pin ne "CLK" && ($net eq "NULL" || ![string match "spare_${cluster}_tie_*" [$net getName]])} {
      error "eco2: spare $name/$pin is not on a tie net of $cluster"
    }
  }
  $inst setDoNotTouch 0
  lappend ::taken $inst
  puts "eco2: takes $name ([[$inst getMaster] getName]) as $role"
  return $inst
}

# Find the registers that the change reads
set ack_sync [start_inst {u_apb_regs.u_flush_ack_sync.stage_q\[1\]$_DFF_P_}]
set flush [start_inst {u_apb_regs.cfg_flush$_DFFE_PP_}]
set raised [start_inst {u_apb_regs.flush_raised$_DFFE_PP_}]
set busy_sync [start_inst {u_apb_regs.u_busy_sync.stage_q\[1\]$_DFF_P_}]
set ack_sync_n [pin_net $ack_sync QN]
set flush_n [pin_net $flush QN]
set raised_n [pin_net $raised QN]
set busy_sync_n [pin_net $busy_sync QN]

# Find the start gates that read the acknowledge
# flush_raised next = (flush_raised | ~flush_ack_sync) & rst_n
set raised_gate [driver_inst [pin_net $raised D]]
expect_gate $raised_gate OA21x* [list A2 $ack_sync_n]
set raised_true [pin_net $raised_gate A1]
expect_gate [driver_inst $raised_true] INVx* [list A $raised_n]
set apb_reset_n [pin_net $raised_gate B]

# cfg_flush next = (~flush_raised | cfg_flush) & flush_raised_next & ~flush_ack_sync
set flush_gate [driver_inst [pin_net $flush D]]
expect_gate $flush_gate OA211x* [list A1 $raised_n B [pin_net $raised D] C $ack_sync_n]

# The idle term of BUSY is flush_raised & ~busy_sync & ~flush_ack_sync & ~cfg_flush
set idle_gate {}
foreach iterm [$ack_sync_n getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match AND4x* [[$inst getMaster] getName]]} {
    set inputs [lsort [lmap pin {A B C D} {[pin_net $inst $pin] getName}]]
    if {$inputs eq [lsort [lmap net [list $raised_true $busy_sync_n $ack_sync_n $flush_n] {$net getName}]]} {
      lappend idle_gate $inst [[$iterm getMTerm] getName]
    }
  }
}
if {[llength $idle_gate] != 2} {
  error "eco2: expected one idle gate on [$ack_sync_n getName], found [expr {[llength $idle_gate] / 2}]"
}

# Every other load of the acknowledge must be a scan input, which keeps it
set moved_loads [list $raised_gate A2 $flush_gate C {*}$idle_gate]
foreach iterm [$ack_sync_n getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set listed 0
  foreach {load load_pin} $moved_loads {
    if {$load eq $inst && $load_pin eq $pin} {
      set listed 1
    }
  }
  if {!$listed && $pin ne "SI"} {
    error "eco2: [$ack_sync_n getName] also drives [$inst getName]/$pin, which the change does not expect"
  }
}
puts "eco2: flush_raised gate [$raised_gate getName], cfg_flush gate [$flush_gate getName], idle gate [[lindex $idle_gate 0] getName]"

# Start incremental global routing before the netlist changes
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Take the spares
set done [take_spare flush_done]
set ack_true_cell [take_spare ack_true]
set ack_seen_cell [take_spare ack_seen_n]
set ended_cell [take_spare flush_ended]
set done_true_cell [take_spare done_true]
set done_next_cell [take_spare done_next]

# The flush_done register stays on its apb_clk leaf, which runs in every cycle like the
# APB registers, so it needs no clock gate
set done_clock [pin_net $done CLK]
if {![string match clknet_*_apb_clk [$done_clock getName]]} {
  error "eco2: [$done getName] is clocked from [$done_clock getName], not an apb_clk leaf"
}

# Ignore the acknowledge once the flush has ended:
# ~flush_ack_seen = ~(flush_ack_sync & ~flush_done)
set done_n [add_net eco2_n_flush_done_n]
move_pin $done QN $done_n
set ack_true [add_net eco2_n_flush_ack_sync]
move_pin $ack_true_cell A $ack_sync_n
move_pin $ack_true_cell Y $ack_true
set ack_seen_n [add_net eco2_n_flush_ack_seen_n]
move_pin $ack_seen_cell A $ack_true
move_pin $ack_seen_cell B $done_n
move_pin $ack_seen_cell Y $ack_seen_n
foreach {inst pin} $moved_loads {
  move_pin $inst $pin $ack_seen_n
}

# Hold the end of the flush: flush_done next = (flush_done | ~settling) & rst_n, where
# ~settling = flush_raised & ~cfg_flush & ~flush_ack_seen
set ended [add_net eco2_n_flush_ended]
move_pin $ended_cell A $raised_true
move_pin $ended_cell B $flush_n
move_pin $ended_cell C $ack_seen_n
move_pin $ended_cell D $raised_true
move_pin $ended_cell Y $ended
set done_true [add_net eco2_n_flush_done]
move_pin $done_true_cell A $done_n
move_pin $done_true_cell Y $done_true
set done_next [add_net eco2_n_flush_done_next]
move_pin $done_next_cell A1 $done_true
move_pin $done_next_cell A2 $ended
move_pin $done_next_cell B $apb_reset_n
move_pin $done_next_cell C $apb_reset_n
move_pin $done_next_cell Y $done_next
move_pin $done D $done_next

# Stitch flush_done into the chain between flush_raised and cfg_flush
if {[pin_net $flush SI] ne $raised_n} {
  error "eco2: [$flush getName]/SI is not on flush_raised's QN"
}
move_pin $done SE [pin_net $flush SE]
move_pin $done SI $raised_n
move_pin $flush SI $done_n

# Leave a tie cell connected only while an input still uses its net
foreach inst $taken {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_*_tie_* [$net getName]]} {
      puts "eco2: [$inst getName]/[[$iterm getMTerm] getName] stays on [$net getName]"
    }
  }
}

# Connect the supplies of the taken cells, which already sit on the rails
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Time the changed paths from placement before routing, at the slow corner in func and
# shift, and hold at the fast corner, with the spares where they stand
set changed_pins [get_pins -of_objects [get_cells [lmap inst $taken {$inst getName}]] -filter "direction == input"]
foreach {inst pin} [list {*}$moved_loads $flush SI] {
  lappend changed_pins [get_pins "[$inst getName]/$pin"]
}

proc load_mode {mode} {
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
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

proc report_changed {stage} {
  foreach mode {func shift} {
    load_mode $mode
    foreach corner [sta::corners] {
      set name [$corner name]
      puts "eco2: $stage, $mode, $name corner"
      report_checks -path_delay max -through $::changed_pins -corner $name -group_path_count 4 \
        -endpoint_path_count 1 -fields {slew cap} -digits 1
      report_checks -path_delay min -through $::changed_pins -corner $name -group_path_count 4 \
        -endpoint_path_count 1 -digits 1
    }
  }
}

estimate_parasitics -placement
report_changed placement
if {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL)} {
  puts "eco2: trial only, nothing written"
  exit
}

# Reroute the nets whose pins changed
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco2: [llength $taken] spares taken, [llength $touched] nets to reroute"
global_route -end_incremental
estimate_parasitics -global_routing
report_changed global_route

# Stop on a setup miss through the change, which only a base-layer change could mend
foreach mode {func shift} {
  load_mode $mode
  set misses [find_timing_paths -through $changed_pins -path_delay max -group_path_count 10 -slack_max 0.0]
  if {[llength $misses] > 0} {
    error "eco2: [llength $misses] setup misses through the change in $mode at global route"
  }
}

# Find the hold endpoints through the change below the flow's hold margin, in func and shift
proc hold_endpoints_below {margin} {
  set endpoints [dict create]
  foreach mode {func shift} {
    load_mode $mode
    foreach path [find_timing_paths -through $::changed_pins -path_delay min -group_path_count 10 -slack_max $margin] {
      set endpoint [get_property $path endpoint]
      dict set endpoints [get_full_name $endpoint] $endpoint
    }
  }
  return $endpoints
}

# Mend hold with the cluster's spare delay cells, each put in front of one endpoint
set delay_roles [lsort [lsearch -all -inline [dict keys $plan] hold_*]]
proc add_delay_cells {endpoints} {
  global_route -start_incremental
  dict for {name endpoint} $endpoints {
    if {[llength $::delay_roles] == 0} {
      error "eco2: no spare delay cell left for $name"
    }
    set role [lindex $::delay_roles 0]
    set ::delay_roles [lrange $::delay_roles 1 end]
    set cell [take_spare $role]
    regexp {^(.*)/([^/]+)$} $name -> load_name load_pin
    set load [start_inst $load_name]
    set delayed [add_net eco2_n_$role]
    move_pin $cell A [pin_net $load $load_pin]
    move_pin $cell Y $delayed
    move_pin $load $load_pin $delayed
    lappend ::changed_pins [get_pins "[$cell getName]/A"]
    puts "eco2: delay cell [$cell getName] before $name"
  }
  global_connect
  foreach net [lsort -unique $::touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
}

set hold_margin $::env(HOLD_SLACK_MARGIN)
set hold_endpoints [hold_endpoints_below $hold_margin]
puts "eco2: [dict size $hold_endpoints] hold endpoints through the change below $hold_margin ps at global route"
if {[dict size $hold_endpoints] > 0} {
  add_delay_cells $hold_endpoints
}

# Route the changed nets
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco2_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Time the change again on the extracted wires, since the estimate on global routes can
# miss by more than the margin, and mend what falls below it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco2.spef
read_spef $::env(RESULTS_DIR)/5_eco2.spef
report_changed routed
set hold_endpoints [hold_endpoints_below $hold_margin]
puts "eco2: [dict size $hold_endpoints] hold endpoints through the change below $hold_margin ps on the routed wires"
if {[dict size $hold_endpoints] > 0} {
  add_delay_cells $hold_endpoints
  detailed_route {*}$route_args
}

# Write the database as the routed stage of this variant, with every cell where it stood
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb
puts "eco2: took [llength $taken] spares: [join [lmap inst $taken {$inst getName}] {, }]"
puts "eco2: [llength [lsort -unique $touched]] nets rerouted"

# Write the chain report of this variant: the base report with flush_done between
# flush_raised and cfg_flush
set base_report [file join [file dirname $::env(REPORTS_DIR)] base scan_chains.rpt]
set input [open $base_report]
set lines [split [string trimright [read $input] "\n"] "\n"]
close $input
set previous [string map {\\ {}} [$raised getName]]
set found -1
for {set index 0} {$index < [llength $lines]} {incr index} {
  if {[string map {\\ {}} [string trim [lindex $lines $index]]] eq $previous} {
    set found $index
  }
  if {[regexp {^chain } [lindex $lines $index]]} {
    set header $index
  }
  if {$found == $index} {
    set chain_header $header
  }
}
if {$found < 0} {
  error "eco2: $previous is not in $base_report"
}
set header [lindex $lines $chain_header]
if {![regexp {^chain (\d+) length (\d+) inversions (\d+) head (\d+) tail (\d+) (.*)$} $header -> chain length inversions head tail rest]} {
  error "eco2: cannot read the chain header '$header'"
}
set tiles_line [lsearch -start $chain_header -exact [lmap line $lines {string trim $line}] (tiles)]
if {$tiles_line >= 0 && $tiles_line < $found} {
  incr tail
} else {
  incr head
}
set header "chain $chain length [expr {$length + 1}] inversions [expr {$inversions + 1}] head $head tail $tail $rest"
set lines [lreplace $lines $chain_header $chain_header $header]
set lines [linsert $lines [expr {$found + 1}] "  [$done getName]"]
set output [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $output [join $lines "\n"]
close $output
puts "eco2: wrote $::env(REPORTS_DIR)/scan_chains.rpt, chain $chain now [expr {$length + 1}] long"
