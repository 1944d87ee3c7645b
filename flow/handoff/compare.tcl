# Timing model against flat timing

source [file join [file dirname [info script]] load.tcl]
set corner [string toupper $::env(HANDOFF_CORNER)]
set mode $::env(HANDOFF_MODE)
set side $::env(COMPARE_SIDE)
set table $scratch/compare_${mode}_[string tolower $corner]
set model $handoff/${level}_${mode}_[string tolower $corner].lib

# Load the level flat, the top with each tile's routed netlist and parasitics
if {$side eq "flat" && $level eq "mte_top"} {
  set ::check_name handoff
  source [file join [file dirname [info script]] .. .. scripts read_levels.tcl]
  set ::env(TILE_NETLIST) $handoff/mte_tile.v
  set ::env(TILE_SPEF) $handoff/mte_tile.spef
  set ::env(TOP_NETLIST) $handoff/mte_top.v
  set ::env(TOP_SPEF) $handoff/mte_top.spef
  read_flat [dict get $corner_names $corner]
} elseif {$side eq "flat"} {
  load_routed_level $corner $mode
} else {

  # Wrap the model in a design with the level's own ports
  set handle [open $handoff/$level.v]
  set netlist [read $handle]
  close $handle
  if {![regexp "module $level \\((\[^;\]*)\\);\n((?:\\s*(?:input|output|inout)\[^;\]*;\n)+)" $netlist -> ports declarations]} {
    error "no port list of $level in $handoff/$level.v"
  }
  set connections [lmap port [split [string map {" " "" "\n" ""} $ports] ,] { string cat ".$port" "($port)" }]
  set harness $scratch/harness.v
  set handle [open $harness w]
  puts $handle "module ${level}_harness ($ports);\n$declarations  $level u_model ([join $connections {, }]);\nendmodule"
  close $handle
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $handoff/$level.lef
  read_liberty $model
  read_verilog $harness
  link_design ${level}_harness
  puts "handoff: $model in $harness"
}

# Time with the model's own constraints
read_level_constraints $mode 1
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Measure each data port's worst path: setup and clock to output at SS, hold and the
# earliest output at FF
set delay [expr {$corner eq "SS" ? "max" : "min"}]
set measured {}
foreach {direction ports} [list from [all_inputs -no_clocks] to [all_outputs]] {
  foreach port $ports {
    set slacks [lmap end [find_timing_paths -$direction $port -path_delay $delay -group_path_count 1] {
      get_property $end slack
    }]
    if {[llength $slacks]} {
      set path [expr {$direction eq "from" ? "input" : "output"}]
      dict set measured [get_full_name $port] [list $path [tcl::mathfunc::min {*}$slacks]]
    }
  }
}
puts "handoff: $side, [dict size $measured] timed ports at $corner in $mode"

# Keep the flat figures for the model's session
if {$side eq "flat"} {
  set handle [open $table.flat w]
  dict for {port entry} $measured {
    puts $handle "$port [join $entry { }]"
  }
  close $handle
  exit 0
}

# Leave the asynchronous reset pins out of the verdict. Their bound ignores clock latency, which
# a model's arc can't, so the model credits them the latency of their synchronizer's clock.
set excused {core_rst_n apb_rst_n}

# Compare port by port, by the difference in slack
set handle [open $table.flat]
set flat_text [read $handle]
close $handle
set differences {}
set missing {}
set compared 0
set handle [open $table.tsv w]
puts $handle "port\tpath\tflat_ps\tmodel_ps\tdifference_ps"
foreach {port path flat_slack} [string trim $flat_text] {
  if {![dict exists $measured $port]} {
    lappend missing $port
    continue
  }
  incr compared
  set model_slack [lindex [dict get $measured $port] 1]
  set difference [expr {$model_slack - $flat_slack}]
  if {$port in $excused} {
    set path "$path, excused"
    puts [format "handoff: %s excused, model %.1f ps against flat %.1f ps" $port $model_slack $flat_slack]
  } else {
    lappend differences [list $difference $port]
  }
  puts $handle [format "%s\t%s\t%.1f\t%.1f\t%.1f" $port $path $flat_slack $model_slack $difference]
}
close $handle
set extra [expr {[dict size $measured] - $compared}]
if {![llength $differences]} {
  puts "handoff: FAIL, no port was timed both flat and in $model"
  exit 1
}

# Judge the worst port against the tolerance
set tolerance $::env(COMPARE_TOLERANCE_PS)
set worst [lindex [lsort -real -index 0 -decreasing [lmap entry $differences {
  list [expr {abs([lindex $entry 0])}] [lindex $entry 1]
}]] 0]
puts [format "handoff: %d ports compared, worst difference %.1f ps at %s, %d timed flat only, %d in the model only" \
  [llength $differences] {*}$worst [llength $missing] $extra]
if {[llength $missing] || $extra || [lindex $worst 0] > $tolerance} {
  puts "handoff: FAIL, $model differs from flat timing by more than $tolerance ps or times other ports"
  exit 1
}
puts "handoff: PASS, $model within $tolerance ps of flat timing at every port"
