# Top scan chain stitch

source [file join [file dirname [info script]] .. scan_procs.tcl]
source [file join [file dirname [info script]] operand_branch.tcl]
set block [ord::get_db_block]

# Group the flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend flops $inst
  }
}
if {$flops eq {}} {
  error "no scan flops to stitch"
}
set stages [synchronizer_stages $flops]
set seconds [dict values $stages]
set apb_flops {}
set core_flops {}
foreach inst $flops {
  if {$inst in $seconds} {
    continue
  }
  set clock [clock_of $inst]
  if {$clock eq "port apb_clk"} {
    lappend apb_flops $inst
  } elseif {$clock eq "port core_clk"} {
    lappend core_flops $inst
  } else {
    error "[$inst getName] is clocked from $clock"
  }
}
puts "Scan stitch: [llength $apb_flops] flops on apb_clk, [llength $core_flops] on core_clk,\
  [dict size $stages] synchronizer second stages kept behind their first"

# Sweep flops to and fro in rows 3 um high, from one side toward another. Rows climb when the
# sweep ends in the east and descend when it ends in the west, so that a chain's head starts at
# the bottom of its band and its tail finishes at the band's middle, beside its pins.
proc sweep {flops from toward} {
  if {$flops eq {}} {
    return {}
  }
  # Widen the rows in a sparse group, whose flops would otherwise stand one or two to a row
  set pitch [ord::microns_to_dbu 3.0]
  set xs [lmap inst $flops {lindex [$inst getLocation] 0}]
  set ys [lmap inst $flops {lindex [$inst getLocation] 1}]
  set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) * \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set pitch [expr {max($pitch, int(sqrt(3.0 * $area / [llength $flops])))}]
  set rows {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    dict lappend rows [expr {$y / $pitch}] [list $inst $x]
  }
  set keys [lsort -integer [dict keys $rows]]
  if {$toward eq "west"} {
    set keys [lreverse $keys]
  }

  # Join the last two rows where their count would turn the sweep toward the wrong side
  if {([llength $keys] % 2 == 1) != ($from ne $toward) && [llength $keys] > 1} {
    set last [lindex $keys end]
    dict lappend rows [lindex $keys end-1] {*}[dict get $rows $last]
    set keys [lrange $keys 0 end-1]
  }
  set eastward [expr {$from eq "west"}]
  set order {}
  foreach key $keys {
    set direction [expr {$eastward ? "-increasing" : "-decreasing"}]
    foreach item [lsort -integer $direction -index 1 [dict get $rows $key]] {
      lappend order [lindex $item 0]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Name the clock gate whose branch clocks a flop, or its clock port where no gate does
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [string match ICG* [[$driver getMaster] getName]] || ![is_buffer $driver]} {
      return [expr {$driver eq "NULL" ? "undriven" : [$driver getName]}]
    }
    set net [[input_iterm $driver] getNet]
  }
  return undriven
}

# Weigh each flop with the second stage that will follow it, so that the chains come out even
proc weight {flops stages} {
  set total 0
  foreach inst $flops {
    incr total [expr {[dict exists $stages $inst] ? 2 : 1}]
  }
  return $total
}

# Cut a list of flops into parts of even weight, the first part lighter by the weight given
proc cut {flops stages taken count} {
  set total [expr {$taken + [weight $flops $stages]}]
  set parts {}
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set end $start
    while {$end < [llength $flops] && $taken < ($index + 1) * $total / $count} {
      incr taken [weight [list [lindex $flops $end]] $stages]
      incr end
    }
    lappend parts [lrange $flops $start [expr {$end - 1}]]
    set start $end
  }
  return $parts
}

# Sweep a list of pieces one after another from one side, so that the last ends on the other
proc visit {pieces from toward} {
  set order {}
  set remaining [llength $pieces]
  set side $from
  foreach piece $pieces {
    incr remaining -1
    set end [expr {$remaining % 2 == 0 ? $toward : ($toward eq "east" ? "west" : "east")}]
    lappend order {*}[sweep $piece $side $end]
    set side $end
  }
  return $order
}

# Group the core flops by the clock gate that clocks them. A scan step between two branches of
# the tree needs hold buffers in shift wherever the capturing branch comes later, which the gated
# branches do, so each chain takes whole groups where it can and steps between them a few times.
# The ungated flops form one group on each side of the channel between tile columns 1 and 2;
# a gated group goes to the side of its mean position.
set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    lappend scan_inputs [list $index $bterm]
  }
}
set scan_inputs [lsort -integer -index 0 $scan_inputs]
set chain_count [llength $scan_inputs]

set west_tile [$block findInst u_tile_r0_c1]
set east_tile [$block findInst u_tile_r0_c2]
set middle [expr {([lindex [$west_tile getLocation] 0] + [[$west_tile getMaster] getWidth] + \
  [lindex [$east_tile getLocation] 0]) / 2}]
set groups {}
foreach inst $core_flops {
  set branch [clock_branch $inst]
  if {$branch eq "core_clk"} {
    set branch "core_clk [expr {[lindex [$inst getLocation] 0] < $middle ? "west" : "east"}]"
  }
  dict lappend groups $branch $inst
}
set sides {west {} east {}}
dict for {branch members} $groups {
  set x 0
  set y 0
  foreach inst $members {
    lassign [$inst getLocation] flop_x flop_y
    incr x $flop_x
    incr y $flop_y
  }
  set count [llength $members]
  set side [lindex $branch 1]
  if {$side eq ""} {
    set side [expr {$x / $count < $middle ? "west" : "east"}]
  }
  dict lappend sides $side [list $branch [expr {$y / $count}] $members]
}
puts "Scan stitch: [dict size $groups] groups of core flops by clock branch"

# Order each side's groups south to north, and each group's flops likewise, and cut each side
# into one part a chain. A group that a cut divides goes to two chains in bands. The APB flops
# follow chain 0's first flop, west to east, so that each change of clock lands on a top flop's
# scan input and neither the scan ports nor the tiles meet an apb_clk flop. Chain 0 takes that
# many fewer flops on the west side.
set branch_of {}
set parts {}
foreach side {west east} {
  set flops {}
  foreach group [lsort -integer -index 1 [dict get $sides $side]] {
    lassign $group branch - members
    foreach item [lsort -integer -index 1 [lmap inst $members {list $inst [lindex [$inst getLocation] 1]}]] {
      lappend flops [lindex $item 0]
      dict set branch_of [lindex $item 0] $branch
    }
  }
  dict set parts $side [cut $flops $stages [expr {$side eq "west" ? [weight $apb_flops $stages] : 0}] $chain_count]
}

# Split a part into runs of one branch, each into its southern and northern halves
proc pieces {flops branch_of} {
  set runs {}
  set run {}
  set branch {}
  foreach inst $flops {
    if {[dict get $branch_of $inst] ne $branch && $run ne {}} {
      lappend runs $run
      set run {}
    }
    set branch [dict get $branch_of $inst]
    lappend run $inst
  }
  if {$run ne {}} {
    lappend runs $run
  }
  set lower {}
  set upper {}
  foreach run $runs {
    set half [expr {[llength $run] / 2}]
    lappend lower [lrange $run 0 [expr {$half - 1}]]
    lappend upper [lrange $run $half end]
  }
  return [list $lower $upper]
}

# Each chain runs east through the southern halves of its west part and then its east part,
# and back west through the northern halves. It starts and ends in the west run nearest its
# pins. The tiles come in where the way back passes the middle of the second tile: at the turn
# for tiles east of the middle channel, else between the east and west parts.
set heads {}
set tails {}
foreach entry $scan_inputs {
  lassign $entry index scan_in
  lassign [pieces [lindex [dict get $parts west] $index] $branch_of] west_lower west_upper
  lassign [pieces [lindex [dict get $parts east] $index] $branch_of] east_lower east_upper
  # Lead with the west run whose sweep starts nearest the scan input
  set pin [$scan_in getBBox]
  set nearest 0
  set best {}
  for {set candidate 0} {$candidate < [llength $west_lower]} {incr candidate} {
    set runs [linsert [lreplace $west_lower $candidate $candidate] 0 [lindex $west_lower $candidate]]
    lassign [[lindex [visit [concat $runs $east_lower] west east] 0] getLocation] x y
    set distance [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]
    if {$best eq {} || $distance < $best} {
      set best $distance
      set nearest $candidate
    }
  }
  foreach name {west_lower west_upper} {
    set runs [set $name]
    set $name [linsert [lreplace $runs $nearest $nearest] 0 [lindex $runs $nearest]]
  }
  set out [visit [concat $west_lower $east_lower] west east]
  set back_east [visit [lreverse $east_upper] east west]
  set back_west [visit [lreverse $west_upper] east west]

  set tile_index [expr {2 * $index + 1}]
  set tile [$block findInst "u_tile_r[expr {$tile_index / 4}]_c[expr {$tile_index % 4}]"]
  if {[lindex [$tile getLocation] 0] + [[$tile getMaster] getWidth] / 2 > $middle} {
    set head $out
    set tail [concat $back_east $back_west]
  } else {
    set head [concat $out $back_east]
    set tail $back_west
  }
  # Where the sweep starts or ends far from the scan pins, step out to the chain's flop nearest
  # each pin, so that neither pin's wire crosses the strip. A synchronizer's first stage never
  # ends a chain.
  set pin [$scan_in getBBox]
  set out_pin [[$block findBTerm "scan_out\[$index\]"] getBBox]
  set first {}
  set last {}
  foreach inst [concat $head $tail] {
    lassign [$inst getLocation] x y
    set to_in [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]
    set to_out [expr {abs($x - [$out_pin xMin]) + abs($y - [$out_pin yMin])}]
    if {$first eq {} || $to_in < [lindex $first 1]} {
      set first [list $inst $to_in]
    }
    if {![dict exists $stages $inst] && ($last eq {} || $to_out < [lindex $last 1])} {
      set last [list $inst $to_out]
    }
  }
  set first [lindex $first 0]
  set last [lindex $last 0]
  if {$first ne {} && $first ne $last} {
    set head [lsearch -all -inline -not -exact $head $first]
    set head [lsearch -all -inline -not -exact $head $last]
    set tail [lsearch -all -inline -not -exact $tail $first]
    set tail [lsearch -all -inline -not -exact $tail $last]
    set head [linsert $head 0 $first]
    lappend tail $last
  }

  if {$index == 0} {
    set apb_order [lmap item [lsort -integer -index 1 \
      [lmap inst $apb_flops {list $inst [lindex [$inst getLocation] 0]}]] {lindex $item 0}]
    set head [linsert $head 1 {*}$apb_order]
  }
  lappend heads $head
  lappend tails $tail
}

# Start each chain on the nearest flop that the operand branch does not clock, taken from
# any chain in exchange for the chain's own first flop. That branch runs ahead of the mean, and
# a first flop on it would take its lead out of the scan input's setup in func.
set operand_branch [lmap gate [operand_gates] {$gate getName}]
set ends {}
foreach head $heads tail $tails {
  lappend ends [lindex $head 0] [lindex $tail end]
}
foreach entry $scan_inputs {
  lassign $entry index scan_in
  set pin [$scan_in getBBox]
  set best {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    foreach part {heads tails} {
      set position 0
      foreach inst [lindex [set $part] $chain] {
        if {[dict exists $branch_of $inst] && [dict get $branch_of $inst] ni $operand_branch
            && ![dict exists $stages $inst] && $inst ni $ends} {
          lassign [$inst getLocation] x y
          set distance [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]
          if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $chain $part $position]
          }
        }
        incr position
      }
    }
  }
  if {$best eq {}} {
    error "no flop off the operand branch to start chain $index"
  }
  lassign $best distance chain part position
  set own [lindex $heads $index 0]
  set taken [lindex [set $part] $chain $position]
  lset $part $chain $position $own
  lset heads $index 0 $taken
  lappend ends $taken
  puts [format "Scan stitch: chain %d starts on %s, %.1f um from its scan input" $index [$taken getName] \
    [ord::dbu_to_microns $distance]]
}

# Put each synchronizer's second stage right behind its first, so that no chain ends on a
# first stage and a first stage feeds nothing but its own second stage
proc keep_stages {chain stages} {
  set result {}
  foreach inst $chain {
    lappend result $inst
    if {[dict exists $stages $inst]} {
      lappend result [dict get $stages $inst]
    }
  }
  return $result
}

# Link a list of flops from a net, and return the net of the last output
proc link {flops net} {
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  return $net
}

# Step over a port buffer to the net behind it
proc inner_net {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_buffer $inst] && [regexp {^(input|output)[0-9]+$} [$inst getName]]} {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [[output_iterm $inst] getNet] {}]
      }
      return [list [[input_iterm $inst] getNet] [input_iterm $inst]]
    }
  }
  return [list $net $bterm]
}

# Name the tile pin that a load reaches through buffers
proc tile_pin {iterm} {
  while {[is_buffer [$iterm getInst]]} {
    set loads [lmap load [[[output_iterm [$iterm getInst]] getNet] getITerms] \
      {expr {[$load isInputSignal] ? $load : [continue]}}]
    if {[llength $loads] != 1} {
      break
    }
    set iterm [lindex $loads 0]
  }
  return [$iterm getName]
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach entry $scan_inputs head $heads tail $tails {
  lassign $entry index scan_in
  set head [keep_stages $head $stages]
  set tail [keep_stages $tail $stages]

  # Splice the head between the scan input and the tiles
  set in_net [lindex [inner_net $scan_in] 0]
  set onward [lmap iterm [$in_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {$onward eq {}} {
    error "scan_in\[$index\] reaches no tile"
  }
  set head_net [link $head $in_net]
  foreach iterm $onward {
    $iterm disconnect
    $iterm connect $head_net
  }

  # Splice the tail between the last tile and the scan output. Where the port has no buffer of
  # its own, give it one beside the last flop, whose output also feeds logic. The port keeps its
  # net and the cells on that net move to a new one, because an inner net left with the port's
  # name is the port's own bit in the Verilog netlist and fights the new buffer there.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  lassign [inner_net $scan_out] tile_net out_term
  set port_net [$scan_out getNet]
  if {$out_term eq $scan_out} {
    set tile_net [odb::dbNet_create $block scan_tail_net_$index]
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $tile_net
    }
  }
  # Stop where a tie cell, not a tile, would start the tail
  if {[is_tie [driver_of $tile_net]]} {
    error "scan_out\[$index\] is tied off by [[driver_of $tile_net] getName], not driven by a tile"
  }
  set tail_net [link $tail $tile_net]
  if {$out_term eq $scan_out} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$index]
    [$buffer findITerm A] connect $tail_net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[[lindex $tail end] getLocation]
    $buffer setPlacementStatus PLACED
  } else {
    $out_term disconnect
    $out_term connect $tail_net
  }

  # Check that the port has exactly one driver
  set drivers [lmap iterm [$port_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $drivers] != 1} {
    error "scan_out\[$index\] has [llength $drivers] drivers after the splice"
  }

  # Record the chain; every flop inverts, since SDFH has only QN
  set chain [concat $head $tail]
  set changes 0
  set clock [clock_of [lindex $chain 0]]
  foreach inst $chain {
    if {[clock_of $inst] ne $clock} {
      set clock [clock_of $inst]
      incr changes
      puts "Scan stitch: chain $index changes to [lindex $clock 1] at [$inst getName]"
    }
  }
  set tiles [join [lmap iterm $onward {tile_pin $iterm}]]
  set last [lindex $chain end]
  if {[dict exists $stages $last]} {
    error "chain $index ends on the synchronizer first stage [$last getName]"
  }
  set longest 0
  set length 0
  set steps 0
  foreach part [list $head $tail] {
    foreach from [lrange $part 0 end-1] to [lrange $part 1 end] {
      lassign [$from getLocation] x0 y0
      lassign [$to getLocation] x1 y1
      set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      set longest [expr {max($longest, $step)}]
      incr length $step
      if {[clock_branch $from] ne [clock_branch $to]} {
        incr steps
      }
    }
  }
  puts [format "Scan stitch: chain %d, %d steps between clock branches, %.0f um between top flops, longest step %.1f um" \
    $index $steps [ord::dbu_to_microns $length] [ord::dbu_to_microns $longest]]
  set first_xy [lmap value [[lindex $chain 0] getLocation] {ord::dbu_to_microns $value}]
  set last_xy [lmap value [$last getLocation] {ord::dbu_to_microns $value}]
  puts [format "Scan stitch: chain %d, %d + %d top flops around %s, from (%.1f %.1f) to (%.1f %.1f) um" \
    $index [llength $head] [llength $tail] $tiles {*}$first_xy {*}$last_xy]
  puts $report "chain $index length [llength $chain] inversions [llength $chain] head [llength $head] tail [llength $tail] clock_changes $changes branch_changes $steps"
  puts $report "  tiles after the head: $tiles"
  foreach inst $head {
    puts $report "  [$inst getName]"
  }
  puts $report "  (tiles)"
  foreach inst $tail {
    puts $report "  [$inst getName]"
  }
}
close $report

# Add the spare cells, which the chains leave out
source [file join [file dirname [info script]] .. spares.tcl]
