# Top repair at global route

# Repair design and timing in func on the global routes. The flow's own repair
# is skipped, so that hold repair here can take the delay cells.
source [file join [file dirname [info script]] hold_cells.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing_helper -setup
repair_hold
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Repair hold in shift once more on the routed estimates, for what only shift
# checks: scan_en into the scan enables and clock gates, and the paths between
# apb_clk and core_clk. The repair above runs in func. The
# constraints are read with the tree built, so that port delays count from the
# mean clock arrival.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) shift
source $::env(CONSTRAINTS_SDC)
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -from [get_clocks core_clk] -to [get_clocks apb_clk]
unset_path_exceptions -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_propagated_clock [all_clocks]

# Leave the other inputs, and the outputs, to the func repair, which checks
# the same hold there and sees the func budgets. Padding them for shift hold
# took scan_in[1] past its func budget on an earlier top, and scan_out[2] to
# scan_out[7] 22 to 26 ps past theirs once the operand branch led the tree.
set held_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {scan_en core_clk apb_clk}} {
    lappend held_inputs $port
  }
}
set_false_path -hold -from $held_inputs
set_false_path -hold -to [all_outputs]
estimate_parasitics -global_routing
report_worst_slack -min -digits 1

# Find the nets of the scan_en tree
set block [ord::get_db_block]
set tree_nets {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {$pending ne {}} {
  set pending [lassign $pending net]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

# Repair the scan_en tree's slew alone, with 10% of the limit in hand, and then
# hold. The func repair leaves a net under case analysis alone, and the tree
# ended 4 ps over its 320 ps limit at SS once extracted. Margin on every net
# cost func 24 ps of setup.
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && $net ni $tree_nets} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
foreach net $held_nets {
  $net setDoNotTouch 0
}
repair_hold
detailed_placement
global_route -end_incremental
write_guides $::env(RESULTS_DIR)/route.guide

# Return to func for the stages that follow
unset_path_exceptions -hold -from $held_inputs
unset_path_exceptions -hold -to [all_outputs]
unset ::env(SIGNOFF_MODE)
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
