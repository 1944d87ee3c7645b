# Spare cells

source [file join [file dirname [info script]] scan_procs.tcl]

# Read the level's plan
set plan_file $::env(SPARE_PLAN)
set kinds {}
set shares {}
set regions {}
set reach 0
set plan [open $plan_file]
foreach line [split [read $plan] \n] {
  set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  switch [lindex $words 0] {
    "" {}
    cell {dict lappend kinds [lindex $words 1] [lrange $words 2 3]}
    share {dict set shares [lindex $words 1] [lindex $words 2]}
    tie {lassign [lrange $words 1 2] tie_master tie_fanout}
    clock {set default_clock [lindex $words 1]}
    region {lappend regions [lrange $words 1 4]}
    reach {lassign [lrange $words 1 2] reach_kind reach}
    default {error "spares: unknown line in $plan_file: $line"}
  }
}
close $plan

set block [ord::get_db_block]
set core [$block getCoreArea]
set site [ord::microns_to_dbu 0.054]
set row_height [ord::microns_to_dbu 0.27]

# Find an instance's centre
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Measure along the routing grid
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Find the centroid of a list of points
proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Print a point in um
proc microns {point} {
  return [format "(%.1f %.1f)" [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]]]
}

# Move a location that falls off the rows, on a tile or its keep-out, to the nearest point of a
# row. Global placement can leave registers over the tiles, so their centroid can land there.
set row_boxes [lmap row [$block getRows] {$row getBBox}]
proc on_rows {location row_boxes} {
  lassign $location x y
  set best {}
  foreach box $row_boxes {
    set point [list [expr {min(max($x, [$box xMin]), [$box xMax])}] [expr {min(max($y, [$box yMin]), [$box yMax])}]]
    set gap [distance $point $location]
    if {$best eq {} || $gap < [lindex $best 0]} {
      set best [list $gap $point]
    }
    if {$gap == 0} {
      break
    }
  }
  return [lindex $best 1]
}

# Find the registers, by their names without escapes
set registers {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    dict set registers [string map {\\ ""} [$inst getName]] $inst
  }
}
if {[dict size $registers] == 0} {
  error "spares: no registers"
}

# Place each region's clusters at the centroids of its registers, cut into even slices along the
# longer side of their spread
set clusters {}
foreach region $regions {
  lassign $region name kind count pattern
  set members {}
  set clocks {}
  dict for {register inst} $registers {
    if {[regexp -- $pattern $register]} {
      lappend members [centre $inst]
      dict incr clocks [lindex [clock_of $inst] 1]
    }
  }
  if {[llength $members] < $count} {
    error "spares: [llength $members] registers match $pattern for region $name"
  }
  set xs [lmap point $members {lindex $point 0}]
  set ys [lmap point $members {lindex $point 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set members [lsort -integer -index [expr {$wide ? 0 : 1}] $members]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * [llength $members] / $count}]
    set last [expr {($index + 1) * [llength $members] / $count - 1}]
    set part [lrange $members $first $last]
    dict set clusters ${name}_$index [list $kind [on_rows [mean_point $part] $row_boxes] [dict keys $clocks]]
  }
  puts "Spares: region $name, [llength $members] registers on [join [dict keys $clocks] " and "]"
}

# Cover the strip below the tiles with a grid of clusters, with a tenth of the reach kept for
# the detailed placement
if {$reach > 0} {
  set tile_bottom [$core yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set tile_bottom [expr {min($tile_bottom, [lindex [$inst getLocation] 1])}]
    }
  }
  set width [expr {[$core xMax] - [$core xMin]}]
  set height [expr {$tile_bottom - [ord::microns_to_dbu $::env(ROW_CHANNEL)] - [$core yMin]}]
  set radius [expr {0.9 * [ord::microns_to_dbu $reach]}]
  set shape {}
  for {set rows 1} {$rows <= 8} {incr rows} {
    set pitch [expr {2 * ($radius - $height / (2.0 * $rows))}]
    if {$pitch <= 0} {
      continue
    }
    set columns [expr {int(ceil($width / $pitch))}]
    if {$shape eq {} || $rows * $columns < [lindex $shape 0] * [lindex $shape 1]} {
      set shape [list $rows $columns]
    }
  }
  lassign $shape rows columns
  set number 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + int(($column + 0.5) * $width / $columns)}]
      set y [expr {[$core yMin] + int(($row + 0.5) * $height / $rows)}]
      dict set clusters [format strip_%02d $number] [list $reach_kind [list $x $y] $default_clock]
      incr number
    }
  }
  puts [format "Spares: strip grid of %d x %d clusters over %.1f x %.1f um" $columns $rows \
    [ord::dbu_to_microns $width] [ord::dbu_to_microns $height]]

  # Add a cluster among the registers that the grid leaves out of reach, in the channels, until
  # every register has one in reach. A register that global placement left over a tile is taken
  # at the nearest row, where legalization will put it.
  set far {}
  dict for {register inst} $registers {
    set point [centre $inst]
    set nearest [tcl::mathfunc::min {*}[lmap {name cluster} $clusters {distance $point [lindex $cluster 1]}]]
    if {$nearest > $radius} {
      lappend far [on_rows $point $row_boxes]
    }
  }
  set number 0
  while {$far ne {}} {
    set best {}
    foreach point $far {
      set near [lmap other $far {expr {[distance $point $other] <= $radius ? $other : [continue]}}]
      if {$best eq {} || [llength $near] > [llength $best]} {
        set best $near
        set seed $point
      }
    }
    set location [on_rows [mean_point $best] $row_boxes]
    if {[tcl::mathfunc::max {*}[lmap point $best {distance $point $location}]] > $radius} {
      set location [on_rows $seed $row_boxes]
    }
    dict set clusters [format channel_%02d $number] [list $reach_kind $location $default_clock]
    incr number
    set count [llength $far]
    set far [lmap point $far {expr {[distance $point $location] > $radius ? $point : [continue]}}]
    if {[llength $far] == $count} {
      error "spares: no row within [ord::dbu_to_microns $radius] um of the register at [microns $seed] um"
    }
  }
  puts "Spares: $number clusters in the channels"
}

# Find each clock's root net, past any input buffer
proc clock_root {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return $net
    }
    set net [[output_iterm [[lindex $loads 0] getInst]] getNet]
  }
}

# Give a cluster's flops their clocks: the region's one clock, or both in the planned shares
proc flop_clocks {count clocks shares} {
  if {[llength $clocks] == 1} {
    return [lrepeat $count [lindex $clocks 0]]
  }
  set result {}
  dict for {clock share} $shares {
    lappend result {*}[lrepeat $share $clock]
  }
  if {[llength $result] != $count} {
    error "spares: the clock shares give [llength $result] flops for $count"
  }
  return $result
}

# Create each cluster in a block of rows about 5 um wide at its location, inputs tied low and
# outputs open, for the detailed placement to legalize
set db [ord::get_db]
set row_width [ord::microns_to_dbu 5.4]
set report [open $::env(REPORTS_DIR)/spares.rpt w]
set total 0
set held_cells {}
set held_nets {}
dict for {cluster entry} $clusters {
  lassign $entry kind location clocks

  # Create the instances
  set insts {}
  set flops {}
  foreach cell [dict get $kinds $kind] {
    lassign $cell master count
    set short [regsub {_ASAP7_75t_\w+$} $master ""]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${cluster}_${short}_$index]
      if {$inst eq "NULL"} {
        error "spares: no master $master, or spare_${cluster}_${short}_$index twice"
      }
      lappend insts $inst
      if {[is_scan_flop $inst]} {
        lappend flops $inst
      }
    }
  }

  # Tie the inputs low, at most the fanout limit on each tie cell
  set inputs {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL"} {
        lappend inputs $iterm
      }
    }
  }
  set tie_count [expr {([llength $inputs] + $tie_fanout - 1) / $tie_fanout}]
  set tie_nets {}
  for {set index 0} {$index < $tie_count} {incr index} {
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] \
      spare_${cluster}_[regsub {_ASAP7_75t_\w+$} $tie_master ""]_$index]
    set net [odb::dbNet_create $block spare_${cluster}_tie_$index]
    [output_iterm $tie] connect $net
    lappend tie_nets $net
    lappend insts $tie
    lappend held_nets [$net getName]
  }
  set index 0
  foreach iterm $inputs {
    $iterm connect [lindex $tie_nets [expr {$index % $tie_count}]]
    incr index
  }

  # Clock the flops from the root of their clock
  set on_clock {}
  foreach inst $flops clock [flop_clocks [llength $flops] $clocks $shares] {
    [$inst findITerm CLK] connect [clock_root $clock]
    dict incr on_clock $clock
  }

  # Place the block of cells
  set cursor_x [expr {max([$core xMin], [lindex $location 0] - $row_width / 2)}]
  set cursor_x [expr {$cursor_x - ($cursor_x - [$core xMin]) % $site}]
  set start_x $cursor_x
  set cursor_y [expr {max([$core yMin], [lindex $location 1] - 2 * $row_height)}]
  set cursor_y [expr {$cursor_y - ($cursor_y - [$core yMin]) % $row_height}]
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    if {$cursor_x + $width > $start_x + $row_width} {
      set cursor_x $start_x
      incr cursor_y $row_height
    }
    $inst setLocation [expr {min($cursor_x, [$core xMax] - $width)}] [expr {min($cursor_y, [$core yMax] - $row_height)}]
    $inst setPlacementStatus PLACED
    incr cursor_x $width
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      lappend held_cells [$inst getName]
    }
  }

  incr total [llength $insts]
  set clock_text [join [lmap {clock count} $on_clock {list $count on $clock}] ", "]
  puts "Spares: $cluster at [microns $location] um, [llength $insts] cells, $tie_count ties, flops $clock_text"
  puts $report "cluster $cluster kind $kind at [microns $location] cells [llength $insts] ties $tie_count flops $clock_text"
}
close $report

# Keep the resizer off the gates, ties and delay cells. The flops stay free, since a
# dont_touch flop stops the clock tree builder.
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]
puts "Spares: [dict size $clusters] clusters, $total cells"
