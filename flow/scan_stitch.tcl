# Scan chain stitch

set block [ord::get_db_block]

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# Follow a net back through buffers and clock gates to a port or a cell's name
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return "undriven"
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_buffer $driver]} {
      set net [[input_iterm $driver] getNet]
    } else {
      return "cell [$driver getName]"
    }
  }
  return "undriven"
}

# Find the one flop that a flop's output reaches through buffers alone
proc next_stage {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  set flops {}
  while {$nets ne {}} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      } elseif {[is_scan_flop $load] && [[$iterm getMTerm] getName] eq "D"} {
        lappend flops $load
      } elseif {[is_buffer $load]} {
        lappend nets [[output_iterm $load] getNet]
      } else {
        return NULL
      }
    }
  }
  if {[llength $flops] == 1} {
    return [lindex $flops 0]
  }
  return NULL
}

# Name the pins that a net reaches through buffers
proc final_loads {net} {
  set nets [list $net]
  set names {}
  while {$nets ne {}} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[output_iterm [$iterm getInst]] getNet]
      } else {
        lappend names [$iterm getName]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Remove a cell whose outputs drive nothing, and then its drivers
proc remove_dead {inst} {
  set outputs {}
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    } elseif {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
      lappend outputs $net
    } else {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    odb::dbNet_destroy $net
  }
  foreach net $inputs {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_dead [$iterm getInst]
      }
    }
  }
}

# Group the flops by clock
set domains {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    dict lappend domains [source_of [[$inst findITerm CLK] getNet]] $inst
  }
}
if {$domains eq {}} {
  error "no scan flops to stitch"
}

# Order the flops by height, the smaller clocks first, so that cutting the order gives each
# chain one clock's slab of the placement, or two where a clock runs out
set ordered {}
set sizes [lmap {clock flops} $domains {list $clock [llength $flops]}]
foreach entry [lsort -integer -increasing -index 1 $sizes] {
  set keyed {}
  foreach inst [dict get $domains [lindex $entry 0]] {
    lassign [$inst getLocation] x y
    lappend keyed [list $y $x $inst]
  }
  foreach item [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $item 2]
  }
  puts "Scan stitch: [lindex $entry 1] flops on [lindex $entry 0]"
}

# Find the synchronizers' first stages and their second stages
set first_stages {}
foreach inst $ordered {
  set source [source_of [[$inst findITerm D] getNet]]
  set async 0
  if {[string match "port *rst_n" $source] && [lindex $source 1] ne "rst_n"} {
    set async 1
  } elseif {[string match "cell *" $source]} {
    set driver [$block findInst [lindex $source 1]]
    if {[is_scan_flop $driver] &&
        [source_of [[$driver findITerm CLK] getNet]] ne [source_of [[$inst findITerm CLK] getNet]]} {
      set async 1
    }
  }
  if {$async} {
    set second [next_stage $inst]
    if {$second eq "NULL"} {
      error "synchronizer [$inst getName] has no single second stage"
    }
    dict set first_stages $inst $second
  }
}

# Sweep flops to and fro in an even number of rows about 3 um high, starting on the side nearer
# the scan input, so that the chain starts and ends near the scan ports
proc sweep {flops from_west} {
  set keyed [lsort -integer -index 2 [lmap inst $flops {list $inst {*}[$inst getLocation]}]]
  set span [ord::dbu_to_microns [expr {[lindex $keyed end 2] - [lindex $keyed 0 2]}]]
  set rows [expr {2 * max(1, round($span / 6.0))}]
  set order {}
  for {set row 0} {$row < $rows} {incr row} {
    set first [expr {$row * [llength $keyed] / $rows}]
    set last [expr {($row + 1) * [llength $keyed] / $rows - 1}]
    set direction [expr {($row % 2 == 0) == $from_west ? "-increasing" : "-decreasing"}]
    foreach item [lsort -integer $direction -index 1 [lrange $keyed $first $last]] {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

# Cut the order into balanced chains, one for each scan input, the lowest slab first
set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    lappend scan_inputs [list $index $bterm]
  }
}
set scan_inputs [lsort -integer -index 0 $scan_inputs]
set chain_count [llength $scan_inputs]
set flop_count [llength $ordered]
set die [$block getDieArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set chains {}
set start 0
foreach entry $scan_inputs {
  lassign $entry index scan_in
  set end [expr {($index + 1) * $flop_count / $chain_count}]
  set part [lrange $ordered $start [expr {$end - 1}]]
  set start $end
  set from_west [expr {[[$scan_in getBBox] xMin] < $die_middle}]
  set chain {}
  set run {}
  set run_clock ""
  foreach inst $part {
    set clock [source_of [[$inst findITerm CLK] getNet]]
    if {$clock ne $run_clock && $run ne {}} {
      lappend chain {*}[sweep $run $from_west]
      set run {}
    }
    set run_clock $clock
    lappend run $inst
  }
  lappend chain {*}[sweep $run $from_west]
  lappend chains $chain
}

# Keep each synchronizer's second stage right behind its first, so that no chain ends on a
# first stage and a first stage feeds nothing but its own second stage
dict for {first second} $first_stages {
  set chains [lmap chain $chains {lsearch -all -inline -not -exact $chain $second}]
  set chains [lmap chain $chains {
    set position [lsearch -exact $chain $first]
    expr {$position < 0 ? $chain : [linsert $chain [expr {$position + 1}] $second]}
  }]
}
puts "Scan stitch: [dict size $first_stages] synchronizer first stages kept with their second stage"

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach entry $scan_inputs chain $chains {
  lassign $entry index scan_in

  # Link the flops, each scan input taking the previous flop's QN
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block scan_in_$index]
    $scan_in connect $in_net
  }
  set onward [$in_net getITerms]
  set previous $in_net
  set clock ""
  set clock_changes {}
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    set last_clock $clock
    set clock [source_of [[$inst findITerm CLK] getNet]]
    if {$last_clock ne "" && $clock ne $last_clock} {
      lappend clock_changes "[lindex $clock 1] from [$inst getName]"
    }
  }

  # Hand the chain on to what the scan input drove, or else to the scan output
  if {$onward ne {}} {
    set destination {}
    foreach iterm $onward {
      $iterm disconnect
      $iterm connect $previous
      set load [$iterm getInst]
      if {[string match BUF* [[$load getMaster] getName]]} {
        lappend destination {*}[final_loads [[output_iterm $load] getNet]]
      } else {
        lappend destination [$iterm getName]
      }
    }
  } else {
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set out_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$out_net ne "NULL"} {
      foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set tie [$iterm getInst]
          $iterm disconnect
          remove_dead $tie
        }
      }
      if {[llength [$out_net getITerms]] + [llength [$out_net getBTerms]] == 0} {
        odb::dbNet_destroy $out_net
      }
    }
    set destination "scan_out\[$index\]"
  }

  # Record the chain; every flop inverts, since SDFH has only QN. A change of clock within a
  # chain is a crossing in scan shift, which the crossing checks must be told of.
  set length [llength $chain]
  set destination [join $destination]
  puts "Scan stitch: chain $index, $length flops, to $destination"
  puts $report "chain $index length $length inversions $length to $destination"
  foreach change $clock_changes {
    puts "Scan stitch: chain $index changes clock to $change on"
    puts $report "  clock change to $change on"
  }
  if {$clock_changes ne {}} {
    puts "Scan stitch: chain $index ends on [lindex $clock 1] into $destination"
  }
  puts $report "  ends on [lindex $clock 1]"
  foreach inst $chain {
    puts $report "  [$inst getName]"
  }
}
close $report

# Add the spare cells, which the chains leave out
source [file join [file dirname [info script]] spares.tcl]
