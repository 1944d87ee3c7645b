# Flat paths by level

set check_name "flat paths"
source [file join [file dirname [info script]] read_levels.tcl]

set scope [setting CHECK_SCOPE]
if {$scope ni {flat top tile}} {
  fail "CHECK_SCOPE is '$scope', and only flat, top and tile are known"
}
set corner [setting CHECK_CORNER slow]
set mode [setting CHECK_MODE func]
if {$mode ni {func shift}} {
  fail "CHECK_MODE is '$mode', and only func and shift are known"
}
set out [setting CHECK_OUT build/checks/flat_paths]
set count [setting PATH_COUNT 4]
file mkdir $out
set table ${mode}_$corner
puts "flat paths: $scope in $mode at the $corner corner"

# Break the worst paths down by group in func at SS only. The tile's port budgets are
# compared in every mode and at every corner.
set path_report [expr {$table eq "func_slow"}]
if {$scope eq "top" && !$path_report} {
  fail "the top alone is timed in func at the slow corner only"
}

set tiles {}
foreach row {0 1 2 3} {
  foreach column {0 1 2 3} {
    lappend tiles u_tile_r${row}_c${column}
  }
}
set port_groups {col_data* row_data* ctl_* fmt_* stall_in rst_n drain_in* scan_en scan_in* drain_out* scan_out*}
set columns {slack launch_clock launch_pin external data capture_clock capture_pin uncertainty crpr setup output_external}
set flat_columns {port delay slack tiles tile start end}

# Load the scope with its own constraints. Parasitics are required, because the tree must
# be built for the port budgets to count from the mean clock arrival.
set ::clock_tree_built 1
if {$scope eq "flat"} {
  require_file [setting TILE_SPEF] "tile SPEF"
  require_file [setting TOP_SPEF] "top SPEF"
  read_flat $corner
  read_constraints [setting TOP_SDC constraints/mte_top.sdc] $mode
} elseif {$scope eq "top"} {
  read_kit $corner
  read_tile_view [setting TILE_VIEWS build/mte_tile/layout] $corner
  read_netlist [setting TOP_NETLIST] top
  link_design mte_top
  read_parasitics [require_file [setting TOP_SPEF] "top SPEF"] top
  read_constraints [setting TOP_SDC constraints/mte_top.sdc] func
} else {
  read_kit $corner
  read_netlist [setting TILE_NETLIST] tile
  link_design mte_tile
  read_parasitics [require_file [setting TILE_SPEF] "tile SPEF"] tile
  read_constraints [setting TILE_SDC constraints/mte_tile.sdc] $mode
}
set_propagated_clock [all_clocks]

# The tile instance that holds a pin, or top, or port
proc side {name} {
  if {[regexp {^(u_tile_r\d_c\d)/} $name -> tile]} {
    return $tile
  }
  if {[llength [get_ports -quiet $name]]} {
    return port
  }
  return top
}

proc local_name {name} {
  regsub {^u_tile_r\d_c\d/} $name {}
}

# Name a path's group from the sides of its start and end
proc path_group {start end} {
  set from [side $start]
  set to [side $end]
  if {$from eq "port"} {
    return input
  }
  if {$to eq "port"} {
    return output
  }
  if {$from eq "top" && $to eq "top"} {
    return top
  }
  if {$from eq "top"} {
    return top_to_tile
  }
  if {$to eq "top"} {
    return tile_to_top
  }
  expr {$from eq $to ? "tile" : "tile_to_tile"}
}

# A path's start or end as its port where it is one
proc start_object {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    return $port
  }
  get_cells -of_objects [get_pins $name]
}

proc end_object {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    return $port
  }
  get_pins $name
}

# The tile ports that a flat path enters and leaves. Each is the last part of the name of
# the net inside the tile, which the tile's netlist names after its port, and which OpenROAD
# puts under a path of its own.
proc port_of {pin} {
  lindex [split [get_full_name [get_nets -of_objects $pin]] /] end
}

proc crossings {end} {
  set entered ""
  set left ""
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set here [side [get_full_name $pin]]
    if {$previous ne "" && $here ne [lindex $previous 0]} {
      if {[string match u_tile_* [lindex $previous 0]]} {
        set left [port_of [lindex $previous 1]]
      }
      if {[string match u_tile_* $here]} {
        set entered [port_of $pin]
      }
    }
    set previous [list $here $pin]
  }
  list $entered $left
}

# Split the worst path between the objects into its terms, read from the report
proc terms {arguments tile_launch tile_capture} {

  # OpenSTA runs the body in a frame of its own, so the command is built beforehand
  set command [list report_checks -path_delay max {*}$arguments -format full -digits 2]
  with_output_to_variable text $command
  set found {launch_clock 0 external 0 capture_clock 0 uncertainty 0 crpr 0 setup 0 output_external 0}
  set edges 0
  set number {(-?[0-9]+\.[0-9]+)}
  foreach line [split $text \n] {
    if {[regexp "^\\s*$number\\s+$number\\s+(?:\[v^\]\\s+)?(.*\\S)\\s*$" $line -> delay time description]} {
      switch -glob -- $description {
        "clock * (rise edge)" - "clock * (fall edge)" {
          incr edges
          if {$edges == 2} {
            dict set found period $time
          }
        }
        "clock network delay*" {
          dict set found [expr {$edges == 1 ? "launch_clock" : "capture_clock"}] $delay
        }
        "input external delay" {
          dict set found external $delay
        }
        "clock uncertainty" {
          dict set found uncertainty $delay
        }
        "clock reconvergence pessimism" {
          dict set found crpr $delay
        }
        "library setup time" {
          dict set found setup [expr {-$delay}]
        }
        "output external delay" {
          dict set found output_external [expr {-$delay}]
        }
      }
    } elseif {[regexp "^\\s*$number\\s+data (arrival|required) time" $line -> time kind]} {

      # The summary below the path repeats both times, the arrival negated
      if {![dict exists $found $kind]} {
        dict set found $kind $time
      }
    } elseif {[regexp "^\\s*$number\\s+slack" $line -> time]} {
      dict set found slack $time
    }
  }
  foreach key {period arrival required slack} {
    if {![dict exists $found $key]} {
      return {}
    }
  }

  # Check the split against the report's own sums
  set required [expr {[dict get $found period] + [dict get $found capture_clock] + [dict get $found uncertainty] \
    + [dict get $found crpr] - [dict get $found setup] - [dict get $found output_external]}]
  if {abs($required - [dict get $found required]) > 0.1 \
      || abs([dict get $found required] - [dict get $found arrival] - [dict get $found slack]) > 0.1} {
    fail "the report of [join $arguments] does not add up"
  }
  dict set found data [expr {[dict get $found arrival] - [dict get $found launch_clock] - [dict get $found external]}]

  # Read where each clock path enters the tile from the expanded report: the tile's clock
  # port alone, its pin as a macro at the top, else the first cell behind the pin
  set command [list report_checks -path_delay max {*}$arguments -format full_clock_expanded -fields {input_pin} -digits 2]
  with_output_to_variable text $command
  dict set found launch_pin -
  dict set found capture_pin -
  set side launch
  set tile $tile_launch
  foreach line [split $text \n] {
    if {[string match "*data arrival time*" $line]} {
      set side capture
      set tile $tile_capture
    } elseif {$tile ne "" && [dict get $found ${side}_pin] eq "-" \
        && [regexp "^\\s*$number\\s+$number\\s+\[v^\]\\s+(\\S+)" $line -> delay time pin] \
        && ($::scope eq "tile" ? $pin eq "clk" : [string match $tile/* $pin])} {
      dict set found ${side}_pin [expr {$side eq "launch" ? $time : $time - [dict get $found period]}]
    }
  }
  foreach {side tile} [list launch $tile_launch capture $tile_capture] {
    if {$tile ne "" && [dict get $found ${side}_pin] eq "-"} {
      fail "the $side clock of [join $arguments] does not enter $tile"
    }
  }
  return $found
}

proc format_terms {found} {
  join [lmap key $::columns {
    set value [dict get $found $key]
    expr {[string is double -strict $value] ? [format %.1f $value] : $value}
  }] \t
}

# Report the mean clock arrival, midway between early and late as sign-off takes it, over
# the registers that the port budgets count from, and the register they chose
proc report_means {} {
  set groups {}
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {[get_property $cell is_macro] || 1 in [lmap output $outputs { sta::is_clock $output }]} {
      continue
    }
    set midway [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    if {$::scope eq "flat"} {
      dict lappend groups [expr {[string match u_tile_* [get_full_name $pin]] ? "the tiles'" : "the top's own"}] $midway
    }
    dict lappend groups [expr {$::scope eq "flat" ? "all" : "the $::scope's"}] $midway
  }
  dict for {group values} $groups {
    puts [format "flat paths: mean clock arrival over %s registers %.1f ps (%d)" $group \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
  }
  set words [at_mean_arrival core_clk]
  if {[lsearch $words -reference_pin] < 0} {
    fail "the port budgets count from no register"
  }
  set reference [lindex $words [expr {[lsearch $words -reference_pin] + 1}]]
  puts [format "flat paths: port budgets count from %s, late %.1f ps, early %.1f ps" [get_full_name $reference] \
    [get_property $reference arrival_max_rise] [get_property $reference arrival_min_rise]]
}

report_means

# Find the worst paths of each group, and the worst through each group of tile ports
if {$scope eq "flat" && $path_report} {
  set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  puts "flat paths: [llength $ends] endpoints timed"
  set kept {}
  set seen {}
  foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set group [path_group $start $finish]
    set key [list $group [local_name $start] [local_name $finish]]
    if {[dict exists $seen $key] || [llength [lsearch -all -index 0 $kept $group]] >= $count} {
      continue
    }
    dict set seen $key 1
    lappend kept [list $group $start $finish]
  }

  # The timer keeps the points of only the latest few thousand path objects, so each kept
  # path is found again before its tile crossings are read
  set kept [lmap entry $kept {
    lassign $entry group start finish
    set end [lindex [find_timing_paths -path_delay max -from [start_object $start] -to [end_object $finish] \
      -group_path_count 1] 0]
    list $group $start $finish {*}[crossings $end]
  }]
  foreach pattern $port_groups {
    set worst {}
    foreach tile $tiles {
      set found [find_timing_paths -path_delay max -through [get_pins $tile/$pattern] -group_path_count 1]
      if {![llength $found]} {
        continue
      }
      set end [lindex $found 0]
      set slack [get_property $end slack]
      if {![llength $worst] || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $end startpoint]] \
          [get_full_name [get_property $end endpoint]] {*}[crossings $end]]
      }
    }
    if {![llength $worst]} {
      puts "flat paths: no path through the tiles' $pattern"
      continue
    }
    lappend kept [list "port:[string trimright $pattern *]" {*}[lrange $worst 1 end]]
  }

  # Time each kept path again by its objects, and keep its terms
  set handle [open $out/flat.tsv w]
  puts $handle [join [concat group start end tile_in tile_out $columns] \t]
  foreach entry $kept {
    lassign $entry group start finish tile_in tile_out
    set arguments [list -from [start_object $start]]
    foreach {tile port} [list [side $start] $tile_out [side $finish] $tile_in] {
      if {$port ne ""} {
        lappend arguments -through [get_pins $tile/$port]
      }
    }
    lappend arguments -to [end_object $finish]
    set launch [expr {[string match u_tile_* [side $start]] ? [side $start] : ""}]
    set capture [expr {[string match u_tile_* [side $finish]] ? [side $finish] : ""}]
    set found [terms $arguments $launch $capture]
    if {![llength $found]} {
      fail "no path from $start to $finish on the second look"
    }
    puts [format "flat paths: %-14s %7.1f ps  %s -> %s" $group [dict get $found slack] $start $finish]
    puts $handle [join [list $group $start $finish [expr {$tile_in eq "" ? "-" : $tile_in}] \
      [expr {$tile_out eq "" ? "-" : $tile_out}] [format_terms $found]] \t]
  }
  close $handle
  puts "flat paths: wrote $out/flat.tsv, [llength $kept] paths"
}

# Time every pin of every tile both ways, and keep the worst of the 16 tiles for each port.
# The clock pin is timed too and finds no path, and the tile session never asks for it.
if {$scope eq "flat"} {
  set worst {}
  foreach tile $tiles {
    foreach pin [get_pins $tile/*] {
      set port [local_name [get_full_name $pin]]
      foreach delay {max min} {
        set key [list $port $delay]
        if {![dict exists $worst $key]} {
          dict set worst $key {untimed 0 - - -}
        }
        set found [find_timing_paths -path_delay $delay -through $pin -sort_by_slack -group_path_count 1]
        if {![llength $found]} {
          continue
        }
        set end [lindex $found 0]
        set slack [get_property $end slack]
        set entry [dict get $worst $key]
        lset entry 1 [expr {[lindex $entry 1] + 1}]
        if {[lindex $entry 0] eq "untimed" || $slack < [lindex $entry 0]} {
          set entry [list $slack [lindex $entry 1] $tile [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]]
        }
        dict set worst $key $entry
      }
    }
    puts "flat paths: pins of $tile timed, max and min"
  }
  set handle [open $out/flat_ports_$table.tsv w]
  puts $handle [join $flat_columns \t]
  dict for {key entry} $worst {
    set slack [lindex $entry 0]
    lset entry 0 [expr {$slack eq "untimed" ? $slack : [format %.3f $slack]}]
    puts $handle [join [concat $key $entry] \t]
  }
  close $handle
  puts "flat paths: wrote $out/flat_ports_$table.tsv, [dict size $worst] ports and delays"
  exit 0
}

# Time the flat paths again in this level alone, from the same start to the same end where
# the level holds both, else to or from the tile's port that the path crosses
if {$path_report} {
  set handle [open [require_file $out/flat.tsv "flat paths (run the flat scope first)"]]
  set rows [lrange [split [string trim [read $handle]] \n] 1 end]
  close $handle
  set handle [open $out/$scope.tsv w]
  puts $handle [join [concat group start end part $columns flat_slack difference] \t]
  foreach row $rows {
    set fields [split $row \t]
    lassign $fields group start finish tile_in tile_out
    set flat_slack [lindex $fields 5]
    set from [side $start]
    set to [side $finish]
    set parts {}
    if {$scope eq "top"} {
      if {$group eq "tile"} {
        puts "flat paths: $group path $start -> $finish lies inside a tile view and is not timed at the top"
        continue
      }
      set arguments {}
      set launch ""
      set capture ""
      if {[string match u_tile_* $from]} {
        lappend arguments -from [get_pins $from/clk] -through [get_pins $from/$tile_out]
        set launch $from
      } else {
        lappend arguments -from [start_object $start]
      }
      if {[string match u_tile_* $to]} {
        lappend arguments -to [get_pins $to/$tile_in]
        set capture $to
      } else {
        lappend arguments -to [end_object $finish]
      }
      lappend parts whole $arguments $launch $capture
    } else {
      if {![string match u_tile_* $from] && ![string match u_tile_* $to]} {
        puts "flat paths: $group path $start -> $finish has no part in a tile"
        continue
      }
      if {$from eq $to} {
        lappend parts whole [list -from [start_object [local_name $start]] -to [end_object [local_name $finish]]] tile tile
      }
      if {$from ne $to && [string match u_tile_* $from]} {
        lappend parts launch [list -from [start_object [local_name $start]] -to [get_ports $tile_out]] tile ""
      }
      if {$from ne $to && [string match u_tile_* $to]} {
        lappend parts capture [list -from [get_ports $tile_in] -to [end_object [local_name $finish]]] "" tile
      }
    }
    foreach {part arguments launch capture} $parts {
      set found [terms $arguments $launch $capture]
      if {![llength $found]} {
        puts "flat paths: $group path $start -> $finish, $part: no path in the $scope alone"
        puts $handle [join [list $group $start $finish $part untimed] \t]
        continue
      }
      set difference [expr {[dict get $found slack] - $flat_slack}]
      puts [format "flat paths: %-14s %-7s %7.1f ps alone, %7.1f ps flat, %+6.1f ps  %s -> %s" \
        $group $part [dict get $found slack] $flat_slack $difference $start $finish]
      puts $handle [join [list $group $start $finish $part [format_terms $found] $flat_slack [format %.1f $difference]] \t]
    }
  }
  close $handle
  puts "flat paths: wrote $out/$scope.tsv"
}

if {$scope ne "tile"} {
  exit 0
}

# Compare the budget of every tile port with what flat timing gives that port in its worst
# tile. The margin is the flat slack less the slack of the tile alone, so a negative margin
# means that the budget is easier than the top. The delivered figure is the external delay
# at which the tile alone would see exactly the flat slack.
set table_file flat_ports_$table.tsv
set handle [open [require_file $out/$table_file "flat slack of the tile ports in $mode at $corner"]]
set lines [split [string trim [read $handle]] \n]
close $handle
if {[lindex $lines 0] ne [join $flat_columns \t]} {
  fail "$table_file does not begin with its header"
}
set flat {}
foreach line [lrange $lines 1 end] {
  set fields [split $line \t]
  lassign $fields port delay slack tiles
  if {[llength $fields] != [llength $flat_columns] || $delay ni {max min} || ![string is integer -strict $tiles] \
      || !([string is double -strict $slack] || $slack eq "untimed")} {
    fail "unparsed line in $table_file: $line"
  }
  dict set flat [list $port $delay] [lrange $fields 2 end]
}

# The external delay of a port, as its worst path's report gives it. The required time of
# an output counts its external delay negated.
proc external_delay {delay direction port} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set command [list report_checks -path_delay $delay $option $port -format full -digits 3]
  with_output_to_variable text $command
  set number {-?[0-9]+\.[0-9]+}
  if {![regexp -line "^\\s*($number)\\s+$number\\s+(?:\[v^\]\\s+)?$direction external delay\\s*$" $text -> value]} {
    fail "the report of [get_full_name $port] ($delay) has no $direction external delay"
  }
  expr {$direction eq "input" ? $value : 0.0 - $value}
}

set rows {}
set failures {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set group [regsub {\[[0-9]+\]$} $name {}]
  foreach delay {max min} {
    if {![dict exists $flat [list $name $delay]]} {
      lappend failures "$name ($delay) is missing from the flat table"
      continue
    }
    lassign [dict get $flat [list $name $delay]] flat_slack tiles tile
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set found [find_timing_paths -path_delay $delay $option $port -sort_by_slack -group_path_count 1]

    # A port may go untimed on both sides only where it is constant or read by nothing
    if {![llength $found] || $flat_slack eq "untimed"} {
      set status untimed
      if {![llength $found] && $flat_slack eq "untimed"} {
        set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]
        if {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} {
          set status constant
        } elseif {$direction eq "input" && ![llength $loads]} {
          set status unread
        }
      }
      if {$status eq "untimed"} {
        set where [expr {[llength $found] ? "in the tile alone but in no tile flat" \
          : $flat_slack eq "untimed" ? "on neither side" : "flat but not in the tile alone"}]
        lappend failures "$name ($delay) is timed $where"
      }
      lappend rows [list $name $group $direction $delay - $flat_slack $tiles $tile - - - $status]
      continue
    }
    set alone_slack [get_property [lindex $found 0] slack]
    set budget [external_delay $delay $direction $port]
    set margin [expr {$flat_slack - $alone_slack}]
    set delivered [expr {$delay eq "max" ? $budget - $margin : $budget + $margin}]
    set status [expr {[format %.1f $margin] < 0 ? "easier" : "ok"}]
    lappend rows [list $name $group $direction $delay [format %.1f $budget] [format %.1f $flat_slack] $tiles $tile \
      [format %.1f $alone_slack] [format %.1f $margin] [format %.1f $delivered] $status]
  }
}
puts "flat paths: [llength $rows] port budgets compared in $mode at $corner"

set handle [open $out/ports_$table.tsv w]
puts $handle [join {port group direction delay budget flat_slack tiles tile alone_slack margin delivered status} \t]
foreach row $rows {
  puts $handle [join $row \t]
}
close $handle
puts "flat paths: wrote $out/ports_$table.tsv"

# Print each group by its port with the least margin
puts "flat paths: budgets in $mode at the $corner corner against the worst tile, ps"
puts [format "flat paths: %-16s %5s  %-3s  %8s  %10s  %7s  %s" group ports way budget "flat gives" margin "least margin at"]
foreach group [lsort -unique [lmap row $rows { lindex $row 1 }]] {
  foreach delay {max min} {
    set members {}
    foreach row $rows {
      if {[lindex $row 1] eq $group && [lindex $row 3] eq $delay} {
        lappend members $row
      }
    }
    set timed [lsearch -all -inline -exact -not -index 9 $members -]
    if {![llength $timed]} {
      puts [format "flat paths: %-16s %5d  %-3s  %s" $group [llength $members] $delay [lindex $members 0 end]]
      continue
    }
    lassign [lindex [lsort -real -index 9 $timed] 0] name - - - budget - - tile - margin delivered status
    set easier [llength [lsearch -all -exact -index end $timed easier]]
    puts [format "flat paths: %-16s %5d  %-3s  %8.1f  %10.1f  %+7.1f  %s in %s%s" $group [llength $members] $delay \
      $budget $delivered $margin $name $tile [expr {$easier ? ", EASIER" : ""}]]
    if {$easier} {
      lappend failures [format "%s %s budget easier than flat timing on %d of %d ports, by up to %.1f ps (%s in %s)" \
        $group $delay $easier [llength $members] [expr {-$margin}] $name $tile]
    }
  }
}

# Judge
foreach failure $failures {
  puts "flat paths: $failure"
}
if {[llength $failures]} {
  fail "[llength $failures] budget checks missed in $mode at $corner"
}
puts "flat paths: PASS in $mode at $corner, no tile port budget easier than flat timing"
