# Hand-off session setup

set level $::env(HANDOFF_LEVEL)
set handoff $::env(HANDOFF_DIR)
set scratch $::env(HANDOFF_SCRATCH)/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set corner_names {SS slow FF fast}
file mkdir $handoff $scratch

# Replace the writer's stamp at the head of a view with the project's own header
proc stamp_view {path header} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set lines [split $text \n]
  while {[regexp {^\s*(#|//|/\*).*generated-by|^# libraries:} [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
  }
  set handle [open $path w]
  puts $handle $header
  puts -nonewline $handle [join $lines \n]
  close $handle
}

# Read the kit's cells at one corner, every threshold voltage the flow may use, and for the
# top the tile's own model of the same mode and corner
proc read_corner_libraries {corner mode} {
  set tag [string toupper $corner]
  if {![dict exists $::corner_names $tag]} {
    error "corner $corner is none of [dict keys $::corner_names]"
  }
  foreach vt {LVT RVT SLVT} {
    foreach {group date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz
                                 SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
      read_liberty $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}${suffix}
    }
  }
  if {$::level eq "mte_top"} {
    read_liberty $::handoff/mte_tile_${mode}_[string tolower $tag].lib
  }
  puts "handoff: $::level cells at $tag, mode $mode"
}

# Read a level's constraints in one mode. A view leaves out the driving cells, since
# write_timing_model would count their delay into every arc of the model.
proc read_level_constraints {mode view} {
  set ::env(SIGNOFF_MODE) $mode
  set sdc $::env(HANDOFF_SDC)
  if {$view} {
    set handle [open $sdc]
    set lines [split [read $handle] \n]
    close $handle
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
    if {[llength [lsearch -all -regexp $kept {set_driving_cell|\\$}]]} {
      error "$sdc sets a driving cell, or continues a line, where the view's copy can't drop it"
    }
    set sdc $::scratch/view_$mode.sdc
    set handle [open $sdc w]
    puts $handle [join $kept \n]
    close $handle
  }
  read_sdc $sdc
  puts "handoff: constraints $sdc in $mode"
}

# Load the routed level at one corner with its extracted parasitics
proc load_routed_level {corner mode} {
  read_corner_libraries $corner $mode
  read_db $::env(HANDOFF_ODB)
  read_spef $::handoff/$::level.spef
  puts "handoff: $::env(HANDOFF_ODB) with $::handoff/$::level.spef"
}
