# Hold trace of the operand A port paths

set check_name "hold trace"
source [file join [file dirname [info script]] read_levels.tcl]

set stage [setting HOLD_STAGE]
set database [require_file [setting HOLD_DB] "stage database"]
set parasitics [setting HOLD_PARASITICS placement]
set corners [setting HOLD_CORNERS fast]
set scene [setting HOLD_SCENE fast]
set mode [setting CHECK_MODE func]
set view [setting HOLD_VIEW [join $corners _]]
set path_count [setting HOLD_PATHS 5]
set out [setting CHECK_OUT build/checks/hold_trace]
if {$stage eq ""} {
  fail "HOLD_STAGE is not set"
}
if {$scene ni $corners} {
  fail "scene $scene is not among the corners $corners"
}
file mkdir $out
set name ${stage}_${mode}_${view}
puts "hold trace: $stage in $mode, corners $corners, paths at $scene, parasitics $parasitics"

# Read each corner's cells and the tile's view of it
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get $::corner_tags $corner]
  set lib $::platform/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach group {AO OA SIMPLE} {
      read_liberty -corner $corner [require_file $lib/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz "$group $vt library"]
    }
    read_liberty -corner $corner [require_file $lib/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz "INVBUF $vt library"]
    read_liberty -corner $corner [require_file $lib/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib "SEQ $vt library"]
  }
  read_liberty -corner $corner [require_file [setting TILE_VIEWS build/mte_tile/layout]/mte_tile_$corner.lib "tile view"]
}
read_db $database
puts "hold trace: database $database"

# Price the wires before the constraints are read, so that the reference of the
# port budgets is chosen on the same parasitics as the paths
set ::env(PLATFORM_DIR) $::platform
source [file join [file dirname [info script]] .. flow top setRC.tcl]
switch $parasitics {
  placement {
    # Price clock wires on M5, as the clock tree step does
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_route {
    estimate_parasitics -global_routing
  }
  extract {
    extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
  }
  spef {
    read_spef [require_file [setting HOLD_SPEF] "stage SPEF"]
  }
  default {
    fail "parasitics $parasitics is none of placement, global_route, extract, spef"
  }
}

# Early and late clock arrival at a pin
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail "[get_full_name $pin] has no rising core_clk arrival at $scene"
  }
  list $early $late
}

# Count the ports from the mean clock arrival once a tree is built. A stage's
# written constraints keep the reference pin that was chosen when they were written.
set tree [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
set ::clock_tree_built $tree
set sdc [setting HOLD_SDC constraints/mte_top.sdc]
read_constraints $sdc $mode
set reference ""
set mean 0.0
if {$tree} {
  set_propagated_clock [all_clocks]
  set file [open $sdc]
  set text [read $file]
  close $file
  if {[regexp {set_input_delay \S+ -clock \[get_clocks \{core_clk\}\] -min -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{opa_data} \
      $text -> written]} {
    set reference [get_pins $written]
  } else {
    set reference [lindex [at_mean_arrival core_clk] end]
  }
  if {[info commands mean_clock_arrival] eq ""} {
    source /opt/signoff/sdc.tcl
  }
  set mean [mean_clock_arrival core_clk $scene]
  lassign [clock_arrival $reference $scene] early late
  puts [format "hold trace: core_clk mean arrival %.1f ps at %s, port budgets from %s, early %.1f ps and midway %.1f ps" \
    $mean $scene [get_full_name $reference] $early [expr {($early + $late) / 2}]]
} else {
  puts "hold trace: no clock tree, so the clocks are ideal"
}

# Split a path into its cells and wires
proc path_parts {path} {
  set cells {}
  set cell_delay 0.0
  set wire_delay 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      if {[get_property $pin direction] eq "output"} {
        set cell_delay [expr {$cell_delay + $step}]
        set cell [get_cells -of_objects $pin]
        lappend cells "[get_full_name $cell]:[get_property $cell ref_name]"
      } else {
        set wire_delay [expr {$wire_delay + $step}]
      }
    }
    set previous $arrival
  }
  list $cells $cell_delay $wire_delay
}

# Find every operand A port path at the scene, worst first
set ports [get_ports {opa_valid opa_data*}]
set paths [find_timing_paths -path_delay min -from $ports -scenes $scene -sort_by_slack \
  -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e6]
if {[llength $paths] == 0} {
  fail "no hold path from the operand A ports at $scene"
}

# Write one row an endpoint
set table [open $out/$name.tsv w]
puts $table [join {stage mode view parasitics slack startpoint endpoint reference_early port_arrival d_arrival \
  capture_late required cell_delay wire_delay cells} \t]
set reference_early 0.0
if {$reference ne ""} {
  set reference_early [lindex [clock_arrival $reference $scene] 0]
}
set worst {}
foreach path $paths {
  set end_pin [get_property $path endpoint]
  set start_pin [get_property $path startpoint]
  set points [get_property $path points]
  set port_arrival [get_property [lindex $points 0] arrival]
  set d_arrival [get_property $path arrival]
  lassign [clock_arrival [get_property $path endpoint_clock_pin] $scene] - capture
  lassign [path_parts $path] cells cell_delay wire_delay
  set row [list $stage $mode $view $parasitics [format %.2f [get_property $path slack]] [get_full_name $start_pin] \
    [get_full_name $end_pin] [format %.2f $reference_early] [format %.2f $port_arrival] [format %.2f $d_arrival] \
    [format %.2f $capture] [format %.2f [get_property $path required]] [format %.2f $cell_delay] \
    [format %.2f $wire_delay] [join $cells " "]]
  puts $table [join $row \t]
  if {[llength $worst] < $path_count} {
    lappend worst $row
  }
}
close $table

# Print the worst paths, and write them out in full
foreach row $worst {
  lassign $row - - - - slack start end reference_early port_arrival d_arrival capture required cell_delay wire_delay cells
  puts [format "hold trace: %s %s %s %s slack %s ps, %s to %s" $stage $mode $view $parasitics $slack $start $end]
  puts [format "hold trace:   reference %s, port %s, D %s, capture clock %s, required %s, cells %s and wires %s ps: %s" \
    $reference_early $port_arrival $d_arrival $capture $required $cell_delay $wire_delay $cells]
}
set ends [lmap row $worst {lindex $row 6}]
with_output_to_variable text {
  report_checks -path_delay min -from $ports -to [get_pins $ends] -scenes $scene -group_path_count $path_count \
    -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 2
}
set report [open $out/$name.rpt w]
puts $report "$stage in $mode, corners $corners, paths at $scene, parasitics $parasitics"
if {$reference ne ""} {
  puts $report [format "core_clk mean arrival %.2f ps at %s, port budgets from %s" $mean $scene [get_full_name $reference]]
}
puts $report $text
close $report

# Compare with the worst hold of the whole top at the scene
set design_worst [lindex [find_timing_paths -path_delay min -scenes $scene -sort_by_slack -group_path_count 1 \
  -endpoint_path_count 1] 0]
puts [format "hold trace: %s %s %s %s whole top worst %.2f ps at %s, on %s" $stage $mode $view $parasitics \
  [get_property $design_worst slack] $scene [get_full_name [get_property $design_worst endpoint]]]
set reference_name [expr {$reference eq "" ? "the ideal clock" : [get_full_name $reference]}]
puts [format "hold trace: %s %s %s %s worst %s ps on %s of %d endpoints, port budgets from %s" $stage $mode $view \
  $parasitics [lindex $worst 0 4] [lindex $worst 0 6] [llength $paths] $reference_name]
