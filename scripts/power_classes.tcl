# Power by cell class

set check_name "power classes"
source [file join [file dirname [info script]] read_levels.tcl]

set design [setting POWER_DESIGN]
if {$design ni {mte_tile mte_top}} {
  fail "POWER_DESIGN is '$design', and only mte_tile and mte_top are known"
}
set out [setting POWER_OUT build/power]
file mkdir $out
puts "power classes: $design at TT"

# Load the routed level at the typical corner
read_kit typical
if {$design eq "mte_top"} {
  read_tile_view [setting TILE_VIEWS] typical
}
read_def [require_file [setting POWER_DEF] "routed DEF"]
read_parasitics [require_file [setting POWER_SPEF] "typical SPEF"] $design
read_constraints [require_file [setting POWER_SDC] "constraints"] func
set_propagated_clock [all_clocks]

# Read the workload activity. Each line of the file sets one pin or port as
# {transitions per second, fraction of time high}, with '.' between levels.
set activity_file [require_file [setting POWER_ACTIVITY] "workload activity"]
set activity [dict create]
set handle [open $activity_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    dict set activity [subst -nocommands -novariables $name] [list $density $duty]
  }
}
close $handle
if {[dict size $activity] == 0} {
  fail "no activity entry in $activity_file"
}
puts "power classes: [dict size $activity] activity entries from $activity_file"

# Annotate every pin and port that the workload saw. The command takes
# transitions per unit of time, so the units are set to seconds for it.
set_cmd_units -time s
set matched 0
foreach {objects option} [list [get_pins -hierarchical *] -pins [all_inputs] -input_ports] {
  foreach object $objects {
    set name [string map {\\ {} / .} [get_full_name $object]]
    if {[dict exists $activity $name]} {
      lassign [dict get $activity $name] density duty
      set_power_activity $option $object -density $density -duty $duty
      if {$option eq "-pins" && $density > 0} {
        set sample [list $object $density]
      }
      incr matched
    }
  }
}
set_cmd_units -time ps
puts "power classes: $matched of [dict size $activity] entries match this design"

# Read one pin back, to see that the unit was taken as meant
if {![info exists sample]} {
  fail "no toggling pin of the workload matches $design"
}
lassign $sample pin density
set stored [lindex [get_property $pin activity] 0]
if {abs($stored - $density) > 1e-3 * $density} {
  fail "[get_full_name $pin] holds $stored transitions per second where the workload gives $density"
}

# Check the coverage on the signal pins of cells with a timing model, as
# sign-off does. A pin left out would count the default activity and read as
# a plausible figure, so less than 95% stops the run. Pins on the clock network
# take the clock's own activity, which the timer sets ahead of the workload's.
set signal_pins 0
set annotated_pins 0
set unannotated [open $out/${design}_unannotated.txt w]
foreach instance [get_cells -hierarchical *] {
  if {[$instance liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr signal_pins
    if {[lindex [get_property $pin activity] 2] in {user clock}} {
      incr annotated_pins
    } else {
      puts $unannotated "[get_full_name $pin] [get_property $pin activity]"
    }
  }
}
close $unannotated
if {$signal_pins == 0} {
  fail "no signal pin in $design"
}
set coverage [expr {100.0 * $annotated_pins / $signal_pins}]
puts [format "power classes: %d of %d signal pins annotated (%.2f%%)" $annotated_pins $signal_pins $coverage]
if {$coverage < 95.0} {
  fail [format "only %.2f%% of the signal pins have workload activity" $coverage]
}

# Note the cells present after placement, so that the repair after it is known
set placed_cells [dict create]
set handle [open [require_file [setting POWER_PLACED_DEF] "placed DEF"]]
set in_components 0
while {[gets $handle line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
    dict set placed_cells [string map {\\ {}} $name] 1
  }
}
close $handle
if {[dict size $placed_cells] == 0} {
  fail "the placed DEF lists no component"
}

# Sort the cells into classes. A cell's switching power is that of the net it
# drives, so the clock nets fall to the clock buffers and gates that drive them.
# Repair names its cells (hold*, rebuffer* or split*, and remap* for rebuilt
# logic), but timing-driven placement names its buffers rebuffer* too, so only
# those missing from the placed DEF count as setup repair.
set registers [dict create]
foreach instance [all_registers -cells] {
  dict set registers [get_full_name $instance] 1
}
set classes {clock_tree clock_gates registers logic hold_buffers setup_buffers setup_gates port_buffers placement_buffers physical}
foreach class [concat $classes tiles] {
  dict set sums $class {0 0.0 0.0 0.0}
}
set scene [sta::cmd_scene]
set table [open $out/${design}_instances.tsv w]
puts $table "instance\tcell\tclass\tinternal_w\tswitching_w\tleakage_w"
set clock_gate_cells [dict create]
foreach instance [get_cells -hierarchical *] {
  set name [string map {\\ {}} [get_full_name $instance]]
  set cell [get_property $instance ref_name]
  set library_cell [$instance liberty_cell]
  set buffer 0
  if {$library_cell ne "NULL"} {
    set buffer [expr {[$library_cell is_buffer] || [$library_cell is_inverter]}]
  }
  set drives_clock 0
  foreach pin [get_pins -quiet -of_objects $instance -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      set drives_clock 1
    }
  }
  set placed [dict exists $placed_cells $name]

  if {$cell eq "mte_tile"} {
    set class tiles
  } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} $cell] || $library_cell eq "NULL"} {
    set class physical
  } elseif {$drives_clock && $buffer} {
    set class clock_tree
  } elseif {$drives_clock} {
    set class clock_gates
    dict incr clock_gate_cells $cell
  } elseif {[dict exists $registers [get_full_name $instance]]} {
    set class registers
  } elseif {[regexp {^hold\d+$} $name]} {
    set class hold_buffers
  } elseif {!$placed && $buffer && [regexp {^(rebuffer|split)\d+$} $name]} {
    set class setup_buffers
  } elseif {!$placed && [regexp {^remap\d+$} $name]} {
    set class setup_gates
  } elseif {$buffer && ![regexp {^_\d+_$} $name]} {
    set class placement_buffers
    foreach net [get_nets -quiet -of_objects [get_pins -quiet -of_objects $instance]] {
      if {[llength [get_ports -quiet -of_objects $net]] > 0} {
        set class port_buffers
      }
    }
  } else {
    set class logic
  }

  lassign [sta::instance_power $instance $scene] internal switching leakage
  puts $table "$name\t$cell\t$class\t$internal\t$switching\t$leakage"
  lassign [dict get $sums $class] count sum_internal sum_switching sum_leakage
  dict set sums $class [list [incr count] [expr {$sum_internal + $internal}] \
    [expr {$sum_switching + $switching}] [expr {$sum_leakage + $leakage}]]
}
close $table
puts "power classes: clock network cells that are no buffer: $clock_gate_cells"

# Compare with the timer's own total
report_power -digits 4
set sum_total 0.0
foreach class [concat $classes tiles] {
  lassign [dict get $sums $class] count internal switching leakage
  set sum_total [expr {$sum_total + $internal + $switching + $leakage}]
}
set design_total [lindex [sta::design_power $scene] 3]
if {abs($sum_total - $design_total) > 1e-3 * $design_total} {
  fail [format "the classes add to %.4f mW and the timer's total is %.4f mW" \
    [expr {1e3 * $sum_total}] [expr {1e3 * $design_total}]]
}

# Write the level's own cells in milliwatts
set own {0.0 0.0 0.0}
set rows [dict create]
set handle [open $out/${design}_classes.tsv w]
puts $handle "class\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
foreach class [concat $classes total] {
  if {$class eq "total"} {
    lassign $own internal switching leakage
    set count [expr {[llength [get_cells -hierarchical *]] - [lindex [dict get $sums tiles] 0]}]
  } else {
    lassign [dict get $sums $class] count internal switching leakage
    set own [list [expr {[lindex $own 0] + $internal}] [expr {[lindex $own 1] + $switching}] \
      [expr {[lindex $own 2] + $leakage}]]
  }
  set values {}
  foreach value [list $internal $switching $leakage [expr {$internal + $switching + $leakage}]] {
    lappend values [format %.4f [expr {1e3 * $value}]]
  }
  dict set rows $class $values
  puts $handle [join [concat $class $count $values] \t]
  puts "power classes: $class $count $values"
}
close $handle
puts "power classes: wrote $out/${design}_classes.tsv"
if {$design eq "mte_tile"} {
  exit 0
}

# Add the tiles from the tile's own run. The top's timing view of the tile has
# no power, so every instance counts as the one tile that the workload measured.
set tile_count [lindex [dict get $sums tiles] 0]
if {$tile_count != 16} {
  fail "the top holds $tile_count tile instances, not 16"
}
set tile_table [require_file [setting POWER_TILE_CLASSES] "tile class table"]
set handle [open $tile_table]
gets $handle header
set tile_rows [dict create]
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  dict set tile_rows [lindex $fields 0] [lrange $fields 2 5]
}
close $handle
set handle [open $out/power_classes.tsv w]
puts $handle "class\ttop_mw\ttile_mw\ttiles_mw\ttotal_mw\tinternal_mw\tswitching_mw\tleakage_mw"
foreach class [concat $classes total] {
  if {![dict exists $tile_rows $class]} {
    fail "$tile_table has no row $class"
  }
  set top_row [dict get $rows $class]
  set tile_row [dict get $tile_rows $class]
  set parts {}
  foreach top_value $top_row tile_value $tile_row {
    lappend parts [format %.4f [expr {$top_value + $tile_count * $tile_value}]]
  }
  set values [list [lindex $top_row 3] [lindex $tile_row 3] \
    [format %.4f [expr {$tile_count * [lindex $tile_row 3]}]] [lindex $parts 3] {*}[lrange $parts 0 2]]
  puts $handle [join [concat $class $values] \t]
  puts "power classes: top and $tile_count tiles: $class $values"
}
close $handle
puts "power classes: wrote $out/power_classes.tsv"
