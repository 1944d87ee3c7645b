# Clock tree and hold figures of a routed level

set check_name growth
source [file join [file dirname [info script]] read_levels.tcl]

set level [setting GROWTH_LEVEL]
if {$level ni {mte_top mte_tile}} {
  fail "GROWTH_LEVEL is '$level', and only mte_top and mte_tile are known"
}
set corner [setting CHECK_CORNER slow]
set root [setting GROWTH_BUILD]
if {$root eq "" || ![file isdirectory $root]} {
  fail "GROWTH_BUILD names no build folder ($root)"
}
set out [setting CHECK_OUT build/growth]
file mkdir $out
set layout $root/$level/layout
set tile_views $root/mte_tile/layout
puts "growth: $level from $layout at the $corner corner"

# Load the routed level with its parasitics and constraints
read_kit $corner
if {$level eq "mte_top"} {
  read_lef [require_file $tile_views/mte_tile.lef "tile abstract"]
}
read_def [require_file $layout/6_final.def "routed DEF"]
if {$level eq "mte_top"} {
  read_liberty [require_file $tile_views/mte_tile_$corner.lib "tile timing view at $corner"]
}
read_parasitics [require_file $layout/6_final.spef "routed SPEF"] $level
set ::clock_tree_built 1
set sdc [expr {$level eq "mte_top" ? [setting TOP_SDC constraints/mte_top.sdc] : [setting TILE_SDC constraints/mte_tile.sdc]}]
read_constraints $sdc func
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [expr {$level eq "mte_top" ? "core_clk" : "clk"}]
set root_term [$block findBTerm $clock_port]
if {$root_term eq "NULL"} {
  fail "$level has no $clock_port port"
}

proc term_location {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc inst_location {inst} {
  term_location [$inst getBBox]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc arrival {iterm} {
  set value [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

set root_location [term_location [$root_term getBBox]]

# Port paths of the top: each input port to its worst hold endpoint, each output port from
# its worst hold startpoint. The figures are read from the timer's path report, with the
# derates still on, so that the summary can split the requirement into its parts.
proc report_value {text label} {
  if {[regexp -line "^\\s*(-?\[0-9.\]+)\\s+(-?\[0-9.\]+)\\s+(\\^ |v )?$label" $text -> delay total]} {
    return $delay
  }
  return ""
}

proc hold_record {port direction} {
  if {$direction eq "input"} {
    with_output_to_variable text [list report_checks -path_delay min -format full -from $port -digits 3]
  } else {
    with_output_to_variable text [list report_checks -path_delay min -format full -to $port -digits 3]
  }
  if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end]} {
    return ""
  }

  # Launch and capture halves of the report
  set halves [regexp -all -inline -indices {clock core_clk \(rise edge\)} $text]
  if {[llength $halves] != 2} {
    return ""
  }
  set launch [string range $text 0 [lindex $halves 1 0]-1]
  set capture [string range $text [lindex $halves 1 0] end]
  set launch_latency [report_value $launch {clock network delay \(propagated\)}]
  set capture_latency [report_value $capture {clock network delay \(propagated\)}]
  regexp -line {^\s*(-?[0-9.]+)\s+data arrival time} $launch -> arrival
  set external [report_value $launch {input external delay}]
  if {$external eq ""} {
    set external [report_value $capture {output external delay}]
  }
  set uncertainty [report_value $capture {clock uncertainty}]
  set crpr [report_value $capture {clock reconvergence pessimism}]
  set library_hold [report_value $capture {library hold time}]
  if {$library_hold eq ""} {
    set library_hold 0
  }
  regexp -line {^\s*(-?[0-9.]+)\s+slack} $text -> slack

  # Delay of the hold buffers on the data path, and of the start register's clock to output
  set hold_delay 0
  set clock_to_output 0
  foreach line [split $launch "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)/(\S+)\s+\((\S+)\)} $line -> delay total instance pin master]} {
      if {[regexp {^hold[0-9]+$} $instance]} {
        set hold_delay [expr {$hold_delay + $delay}]
      } elseif {$direction eq "output" && $instance eq $start} {
        set clock_to_output [expr {$clock_to_output + $delay}]
      }
    }
  }
  foreach value [list $launch_latency $capture_latency $uncertainty $crpr $external $arrival $slack] {
    if {![string is double -strict $value]} {
      return ""
    }
  }
  return [list $start $end $launch_latency $capture_latency $external $uncertainty $crpr $library_hold \
    $arrival $slack $hold_delay $clock_to_output]
}

if {$level eq "mte_top"} {
  set patterns {opa_* opb_* wmr_* wmw_* res_* stall}
  set handle [open $out/hold_ports_$corner.tsv w]
  puts $handle [join {port direction start end launch_latency capture_latency external uncertainty crpr \
    library_hold arrival slack hold_buffer_delay clock_to_output} "\t"]
  set records 0
  set untimed {}
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set record [hold_record $port $direction]
    if {$record eq ""} {
      lappend untimed $name
      continue
    }
    puts $handle [join [list $name $direction {*}$record] "\t"]
    incr records
  }
  close $handle
  puts "growth: $records port paths timed for hold, [llength $untimed] ports without a hold path"
  if {$records == 0} {
    fail "no port path of $patterns has a hold check"
  }
  if {$untimed ne {}} {
    puts "growth: untimed ports [lrange $untimed 0 9]"
  }
}

# Classify what each hold buffer delays, by the worst hold path through its output. In func
# the shift-only paths (scan_en) have none, and are taken again in shift below.
proc pin_class {name} {
  set slash [string last / $name]
  if {$slash < 0} {
    return [list port [regsub {\[[0-9]+\]$} $name ""]]
  }
  set inst [$::block findInst [string range $name 0 $slash-1]]
  if {$inst eq "NULL"} {
    return [list unknown $name]
  }
  set master [[$inst getMaster] getName]
  set pin [string range $name $slash+1 end]
  if {$master eq "mte_tile"} {
    return [list tile [regsub {\[[0-9]+\]$} $pin ""]]
  }
  if {[string match ICG* $master]} {
    return [list gate $pin]
  }
  return [list register $pin]
}

proc hold_class {iterm} {
  set paths [find_timing_paths -path_delay min -through [sta::db_to_sta_pin $iterm]]
  if {$paths eq ""} {
    return ""
  }
  set path [lindex $paths 0]
  lassign [pin_class [get_full_name [get_property $path startpoint]]] start_kind start_name
  lassign [pin_class [get_full_name [get_property $path endpoint]]] end_kind end_name
  if {$end_kind eq "port"} {
    return "output port $end_name"
  }
  if {$end_kind eq "tile"} {
    return "into tile pins $end_name"
  }
  if {$start_kind eq "port"} {
    return "input port $start_name"
  }
  if {$start_kind eq "tile"} {
    return "tile output $start_name to top $end_kind $end_name"
  }
  return "top register to $end_kind $end_name"
}

if {$level eq "mte_top"} {
  set buffers {}
  foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      lappend buffers $inst
    }
  }
  set classes {}
  set left {}
  foreach inst $buffers {
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set class [expr {$output eq "" ? "" : [hold_class $output]}]
    if {$class eq ""} {
      lappend left [list $inst $output]
    } else {
      dict set classes [$inst getName] [list func $class [[$inst getMaster] getName]]
    }
  }
  if {$left ne {}} {
    read_constraints $sdc shift
    unset_case_analysis [get_ports scan_en]
    unset_path_exceptions -from [get_clocks core_clk] -to [get_clocks apb_clk]
    unset_path_exceptions -from [get_clocks apb_clk] -to [get_clocks core_clk]
    set_propagated_clock [all_clocks]
    foreach entry $left {
      lassign $entry inst output
      set class [expr {$output eq "" ? "" : [hold_class $output]}]
      if {$class eq ""} {
        set class "no hold path"
      }
      dict set classes [$inst getName] [list shift $class [[$inst getMaster] getName]]
    }
    read_constraints $sdc func
    set_propagated_clock [all_clocks]
  }
  set handle [open $out/hold_buffers_$corner.tsv w]
  puts $handle [join {buffer mode class master} "\t"]
  dict for {name entry} $classes {
    puts $handle [join [list $name {*}$entry] "\t"]
  }
  close $handle
  puts "growth: [llength $buffers] hold buffers classified, [llength $left] of them only in shift"
}

# Walk every clock sink back to the clock port, stage by stage, with the arrival at each
# stage's output taken without the derates
unset_timing_derate

proc stage_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set ::stages_of {}
proc stages_above {net} {
  set key [$net getName]
  if {[dict exists $::stages_of $key]} {
    return [dict get $::stages_of $key]
  }
  set driver [stage_driver $net]
  if {$driver eq ""} {
    set stages {}
    if {[$net getBTerms] eq "" || [[lindex [$net getBTerms] 0] getName] ne $::clock_port} {
      set stages {unrooted}
    }
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    set input_term [$inst findITerm $input]
    if {$input_term eq "NULL" || [$input_term getNet] eq "NULL"} {
      set stages {unrooted}
    } else {
      set output_arrival [arrival $driver]
      set stages [concat [stages_above [$input_term getNet]] \
        [list [list [$inst getName] $master {*}[inst_location $inst] $output_arrival]]]
    }
  }
  dict set ::stages_of $key $stages
  return $stages
}

set handle [open $out/clock_${level}_$corner.tsv w]
puts $handle [join {class sink arrival distance x y stages} "\t"]
set sinks 0
set unrooted 0
set missing 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq "mte_tile"} {
    set class tile
    set iterm [$inst findITerm clk]
  } elseif {[string match ICG* $name]} {
    set class gate
    set iterm [$inst findITerm CLK]
  } elseif {[$master isSequential]} {
    set class register
    set iterm [$inst findITerm CLK]
  } else {
    continue
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set stages [stages_above [$iterm getNet]]
  if {[lsearch -exact $stages unrooted] >= 0} {
    incr unrooted
    continue
  }
  set value [arrival $iterm]
  if {$value eq ""} {
    incr missing
    continue
  }
  set location [expr {$class eq "tile" ? [term_location [$iterm getBBox]] : [inst_location $inst]}]
  set chain [join [lmap stage $stages {join $stage ,}] ";"]
  puts $handle [join [list $class [$inst getName] [format %.2f $value] [format %.2f [distance $root_location $location]] \
    {*}[lmap value $location {format %.2f $value}] $chain] "\t"]
  incr sinks
}
close $handle
puts [format "growth: %d clock sinks from %s at (%.2f, %.2f), %d on another clock, %d without an arrival" \
  $sinks $clock_port {*}$root_location $unrooted $missing]
if {$sinks == 0} {
  fail "no clock sink of $clock_port has an arrival"
}
puts "growth: wrote $out/clock_${level}_$corner.tsv"
