# Spare reach

set check_name "spare reach"
source [file join [file dirname [info script]] read_levels.tcl]

set corner [setting CHECK_CORNER slow]
set samples [setting SPARE_SAMPLES 5]
set gates [setting SPARE_GATES {XOR2x1 INVx1}]
puts "spare reach: top in func at the $corner corner, $samples registers a region, gates $gates"

# Load the routed top with the tile's views
set top_def [setting TOP_DEF build/mte_top/layout/6_final.def]
read_kit $corner
read_tile_view [setting TILE_VIEWS build/mte_tile/layout] $corner
read_def [require_file $top_def "top DEF"]
puts "spare reach: top layout $top_def"
read_constraints [setting TOP_SDC constraints/mte_top.sdc] func
set_propagated_clock [all_clocks]

# Estimate every wire from placement, the new ones included, so that before and after compare
source $::platform/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {a b} {
  ord::dbu_to_microns [expr {round(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]))}]
}

proc pin_slack {iterm} {
  get_property [sta::db_to_sta_pin $iterm] slack_max
}

# Group the spares by cluster
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([a-z]+_\d+)_[A-Za-z0-9]+_\d+$} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
  }
}
if {[dict size $clusters] == 0} {
  fail "the top holds no spare cells"
}
set centres {}
dict for {cluster insts} $clusters {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  dict set centres $cluster [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}
set masters {}
set total 0
dict for {cluster insts} $clusters {
  foreach inst $insts {
    dict incr masters [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] ""]
    incr total
  }
}
set counts [join [lmap master [lsort [dict keys $masters]] {list [dict get $masters $master] $master}] ", "]
puts "spare reach: $total spares in [dict size $clusters] clusters ($counts)"

# Find each register's nearest cluster, as the floorplan check measures the reach
set candidates {}
set below_100 0
set timed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* $name]} {
    continue
  }
  set point [centre $inst]
  set nearest {}
  dict for {cluster middle} $centres {
    set gap [distance $point $middle]
    if {$nearest eq {} || $gap < [lindex $nearest 1]} {
      set nearest [list $cluster $gap]
    }
  }
  set d_pin [$inst findITerm D]
  set net [$d_pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  set slack [pin_slack $d_pin]
  if {abs($slack) > 1e6} {
    continue
  }
  incr timed
  if {$slack < 100} {
    incr below_100
  }

  # Only a register driven by a cell of the logic shows the cost of a change
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [[lindex $drivers 0] getInst]
  if {[string match TIE* [[$driver getMaster] getName]] || [string match spare_* [$driver getName]]} {
    continue
  }
  set region [regsub {_\d+$} [lindex $nearest 0] ""]
  dict lappend candidates $region [list [lindex $nearest 1] $inst [lindex $nearest 0] $d_pin $net $driver $slack]
}
puts [format "spare reach: %d registers timed at D, %d of them below 100 ps of setup slack" $timed $below_100]

# Take registers from the nearest to the farthest of each region
set picked {}
dict for {region entries} $candidates {
  set entries [lsort -real -index 0 $entries]
  set count [expr {min($samples, [llength $entries])}]
  set indices {}
  for {set index 0} {$index < $count} {incr index} {
    lappend indices [expr {$count == 1 ? 0 : round($index * ([llength $entries] - 1.0) / ($count - 1))}]
  }
  foreach index [lsort -unique -integer $indices] {
    lappend picked [concat [list $region] [lindex $entries $index]]
  }
  puts "spare reach: region $region, [llength $entries] registers, farthest [format %.1f [lindex $entries end 0]] um"
}
if {$picked eq {}} {
  fail "no register of the top could be sampled"
}

# Put each spare in front of each register's D pin alone, time it, and take it out again.
# The spare's unused inputs stay tied low, which leaves an XOR2 passing its A input.
set results {}
set faults 0
puts [format "spare reach: %-8s %-11s %-7s %6s %6s %-8s %8s %8s %7s  %s" \
  region cluster gate reg_um drv_um driver before after cost register]
foreach entry $picked {
  lassign $entry region cluster_um register cluster d_pin net driver before
  foreach gate $gates {
    set spare [$block findInst spare_${cluster}_${gate}_0]
    if {$spare eq "NULL"} {
      puts "spare reach: $cluster has no $gate"
      incr faults
      continue
    }
    set spare_in [$spare findITerm A]
    set spare_out [$spare findITerm Y]
    set tie [$spare_in getNet]
    set spare_um [distance [centre $register] [centre $spare]]
    set driver_um [distance [centre $driver] [centre $spare]]

    # Take the spare and reconnect
    unset_dont_touch [sta::db_to_sta_inst $spare]
    unset_dont_touch [sta::db_to_sta_net $tie]
    disconnect_pin [sta::db_to_sta_net $tie] [sta::db_to_sta_pin $spare_in]
    connect_pin [sta::db_to_sta_net $net] [sta::db_to_sta_pin $spare_in]
    make_net spare_reach_net
    disconnect_pin [sta::db_to_sta_net $net] [sta::db_to_sta_pin $d_pin]
    connect_pin [get_nets spare_reach_net] [sta::db_to_sta_pin $d_pin]
    connect_pin [get_nets spare_reach_net] [sta::db_to_sta_pin $spare_out]
    estimate_parasitics -placement
    set after [pin_slack $d_pin]

    # Put the netlist back
    disconnect_pin [get_nets spare_reach_net] [sta::db_to_sta_pin $spare_out]
    disconnect_pin [get_nets spare_reach_net] [sta::db_to_sta_pin $d_pin]
    delete_net [get_nets spare_reach_net]
    connect_pin [sta::db_to_sta_net $net] [sta::db_to_sta_pin $d_pin]
    disconnect_pin [sta::db_to_sta_net $net] [sta::db_to_sta_pin $spare_in]
    connect_pin [sta::db_to_sta_net $tie] [sta::db_to_sta_pin $spare_in]
    estimate_parasitics -placement
    set restored [pin_slack $d_pin]
    if {abs($restored - $before) > 0.05} {
      fail [format "%s/D reads %.1f ps after the spare was taken out, %.1f ps before" \
        [$register getName] $restored $before]
    }

    set cost [expr {$before - $after}]
    lappend results [list $region $gate $spare_um $cost $before $after]
    puts [format "spare reach: %-8s %-11s %-7s %6.1f %6.1f %-8s %8.1f %8.1f %7.1f  %s" \
      $region $cluster $gate $spare_um $driver_um [regsub {_ASAP7_75t_\w+$} [[$driver getMaster] getName] ""] \
      $before $after $cost [$register getName]]
  }
}

# Summarize the cost by gate and distance
foreach gate $gates {
  foreach {low high} {0 10 10 15 15 20 20 1000} {
    set costs [lmap result $results {
      expr {[lindex $result 1] eq $gate && [lindex $result 2] >= $low && [lindex $result 2] < $high ? [lindex $result 3] : [continue]}
    }]
    if {$costs eq {}} {
      continue
    }
    set costs [lsort -real $costs]
    puts [format "spare reach: %s at %d to %d um: %d samples, cost %.1f to %.1f ps, mean %.1f ps" $gate $low \
      [expr {min($high, 99)}] [llength $costs] [lindex $costs 0] [lindex $costs end] \
      [expr {[tcl::mathop::+ {*}$costs] / [llength $costs]}]]
  }
}
set negative [llength [lmap result $results {expr {[lindex $result 5] < 0 ? 1 : [continue]}}]]
puts "spare reach: [llength $results] insertions on [llength $picked] registers, $negative of them with negative slack after"
if {$faults > 0} {
  fail "$faults spares were missing"
}
