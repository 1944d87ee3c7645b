# Flat paths by level

set check_name "flat paths"
source [file join [file dirname [info script]] read_levels.tcl]

set scope [setting CHECK_SCOPE]
if {$scope ni {flat top tile}} {
  fail "CHECK_SCOPE is '$scope', and only flat, top and tile are known"
}
set corner [setting CHECK_CORNER slow]
set out [setting CHECK_OUT build/checks/flat_paths]
set count [setting PATH_COUNT 4]
file mkdir $out
puts "flat paths: $scope at the $corner corner, $count paths a group"

set tiles {}
foreach row {0 1 2 3} {
  foreach column {0 1 2 3} {
    lappend tiles u_tile_r${row}_c${column}
  }
}
set port_groups {col_data* row_data* ctl_* fmt_* stall_in rst_n drain_in* scan_in* drain_out* scan_out*}
set columns {slack launch_clock launch_pin external data capture_clock capture_pin uncertainty crpr setup output_external}

# Load the scope with its own constraints. Parasitics are required, because the tree must
# be built for the port budgets to count from the mean clock arrival.
set ::clock_tree_built 1
if {$scope eq "flat"} {
  require_file [setting TILE_SPEF] "tile SPEF"
  require_file [setting TOP_SPEF] "top SPEF"
  read_flat $corner
  read_constraints [setting TOP_SDC constraints/mte_top.sdc] func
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
  read_constraints [setting TILE_SDC constraints/mte_tile.sdc] func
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

# Find the worst paths of each group, and the worst through each tile port
if {$scope eq "flat"} {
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

  # Keep the worst flat slack through each tile port, over the 16 tiles
  set worst {}
  foreach tile $tiles {
    foreach pin [get_pins [lmap pattern $port_groups { string cat $tile/ $pattern }]] {
      set found [find_timing_paths -path_delay max -through $pin -group_path_count 1]
      if {![llength $found]} {
        continue
      }
      set port [local_name [get_full_name $pin]]
      set slack [get_property [lindex $found 0] slack]
      if {![dict exists $worst $port] || $slack < [lindex [dict get $worst $port] 0]} {
        dict set worst $port [list $slack $tile]
      }
    }
    puts "flat paths: ports of $tile timed"
  }
  set handle [open $out/flat_ports.tsv w]
  dict for {port entry} $worst {
    puts $handle [join [list $port [format %.1f [lindex $entry 0]] [lindex $entry 1]] \t]
  }
  close $handle
  puts "flat paths: wrote $out/flat_ports.tsv, [dict size $worst] tile ports"
  exit 0
}

# Time the flat paths again in this level alone, from the same start to the same end where
# the level holds both, else to or from the tile's port that the path crosses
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

# Hold each tile port's own budget to what the top gives it: a positive difference means
# that the tile alone sees more slack on that port than flat timing does
if {$scope eq "tile"} {
  set handle [open [require_file $out/flat_ports.tsv "flat slack of the tile ports"]]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  set groups {}
  foreach line $lines {
    lassign [split $line \t] name flat_slack tile
    set port [get_ports $name]
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set found [find_timing_paths -path_delay max $direction $port -group_path_count 1]
    if {![llength $found]} {
      fail "$name is timed flat but not in the tile alone"
    }
    set difference [expr {[get_property [lindex $found 0] slack] - $flat_slack}]
    set group [regsub {\[[0-9]+\]$} $name {}]
    if {![dict exists $groups $group] || $difference > [lindex [dict get $groups $group] 0]} {
      dict set groups $group [list $difference $name $tile $flat_slack]
    }
  }
  dict for {group entry} $groups {
    lassign $entry difference name tile flat_slack
    puts [format "flat paths: %-16s tile alone %+7.1f ps against flat at worst, %s of %s (flat %.1f ps)" \
      $group $difference $name $tile $flat_slack]
  }
}
