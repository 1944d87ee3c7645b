# Clock branches and hold buffers of the top

set check_name branches
source [file join [file dirname [info script]] read_levels.tcl]

set corner [setting CHECK_CORNER slow]
set out [setting CHECK_OUT build/checks/branches]
file mkdir $out
puts "branches: [setting TOP_ODB] at the $corner corner"

# Load the database with one corner's cells
read_db [require_file [setting TOP_ODB] "top database"]
set tag [dict get $::corner_tags $corner]
set lib $::platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty [require_file $lib/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz "$group $vt library"]
  }
  read_liberty [require_file $lib/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz "INVBUF $vt library"]
  read_liberty [require_file $lib/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib "SEQ $vt library"]
}
read_liberty [require_file [setting TILE_VIEWS build/mte_tile/layout]/mte_tile_$corner.lib "tile timing view"]
set spef [setting TOP_SPEF]
if {$spef ne ""} {
  read_parasitics $spef top
} else {
  source [file join [file dirname [info script]] .. flow top setRC.tcl]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "branches: no SPEF, so wires are placement estimates"
}
set ::clock_tree_built 1
read_constraints [setting TOP_SDC constraints/mte_top.sdc] func
set_propagated_clock [all_clocks]

# Read clock arrivals without the derates
unset_timing_derate

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Name the branch that drives a clock net: free, a gate instance, or other
set ::branch_of {}
proc net_branch {net} {
  set key [$net getName]
  if {[dict exists $::branch_of $key]} {
    return [dict get $::branch_of $key]
  }
  set branch other
  foreach bterm [$net getBTerms] {
    set branch [expr {[$bterm getName] eq "core_clk" ? "free" : [$bterm getName]}]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set branch [$inst getName]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set branch [net_branch [$input getNet]]
        }
      }
    }
  }
  dict set ::branch_of $key $branch
  return $branch
}

proc arrival {iterm} {
  set value [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Collect the sinks of every branch
set tile_latency 0
set latency_file [setting TILE_LATENCY]
if {$latency_file ne ""} {
  set handle [open [require_file $latency_file "tile mean latency"]]
  set tile_latency [lindex [split [string trim [read $handle]]] 1]
  close $handle
}
set sinks {}
set gates {}
set flop_branch {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match ICG* $name]} {
    lappend gates $inst
    continue
  }
  if {$name eq "mte_tile"} {
    set iterm [$inst findITerm clk]
    set branch "tile [$inst getName]"
    dict lappend sinks $branch [list $inst [expr {[arrival $iterm] + $tile_latency}]]
    continue
  }
  if {![$master isSequential]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set branch [net_branch [$iterm getNet]]
  dict set flop_branch [$inst getName] $branch
  set value [arrival $iterm]
  if {$value eq ""} {
    continue
  }
  dict lappend sinks $branch [list $inst $value]
}
puts "branches: [llength $gates] clock gates, [dict size $sinks] branches with sinks"

# Report each branch
set handle [open $out/branches_$corner.txt w]
set header [format "%-52s %6s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s" branch sinks min mean median max \
  gate_clk gate_delay gate_to_mid max_reach spread_x spread_y]
puts $header
puts $handle $header
foreach branch [lsort [dict keys $sinks]] {
  set values {}
  set xs {}
  set ys {}
  foreach sink [dict get $sinks $branch] {
    lassign $sink inst value
    lappend values $value
    lassign [location $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set mid_x [expr {[tcl::mathop::+ {*}$xs] / $count}]
  set mid_y [expr {[tcl::mathop::+ {*}$ys] / $count}]
  set gate_clk -
  set gate_delay -
  set gate_to_mid -
  set reach -
  set gate [$block findInst $branch]
  if {$gate ne "NULL"} {
    set clk_arrival [arrival [$gate findITerm CLK]]
    set gate_clk [format %.1f $clk_arrival]
    set gate_delay [format %.1f [expr {[arrival [$gate findITerm GCLK]] - $clk_arrival}]]
    lassign [location $gate] gate_x gate_y
    set gate_to_mid [format %.1f [expr {abs($gate_x - $mid_x) + abs($gate_y - $mid_y)}]]
    set reach 0
    foreach x $xs y $ys {
      set reach [expr {max($reach, abs($gate_x - $x) + abs($gate_y - $y))}]
    }
    set reach [format %.1f $reach]
  }
  set median [lindex [lsort -real $values] [expr {$count / 2}]]
  set line [format "%-52s %6d %7.1f %7.1f %7.1f %7.1f %7s %7s %7s %7s %7.1f %7.1f" $branch $count \
    [tcl::mathfunc::min {*}$values] $mean $median [tcl::mathfunc::max {*}$values] $gate_clk $gate_delay \
    $gate_to_mid $reach [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  puts $line
  puts $handle $line
}
close $handle

# Follow each hold buffer to the pins that it delays
set ::hold_loads {}
proc hold_loads {inst} {
  set key [$inst getName]
  if {[dict exists $::hold_loads $key]} {
    return [dict get $::hold_loads $key]
  }
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      lappend loads [list port [$bterm getName]]
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set next [$load getInst]
      if {[string match hold* [$next getName]]} {
        lappend loads {*}[hold_loads $next]
      } else {
        lappend loads [list pin $load]
      }
    }
  }
  dict set ::hold_loads $key $loads
  return $loads
}

proc load_class {load} {
  lassign $load kind object
  if {$kind eq "port"} {
    return "output port"
  }
  set inst [$object getInst]
  set master [$inst getMaster]
  set pin [[$object getMTerm] getName]
  if {[$master getName] eq "mte_tile"} {
    return "tile input pin"
  }
  if {[$master isSequential] && $pin in {D SI}} {
    set branch [dict get $::flop_branch [$inst getName]]
    set group [expr {$branch eq "free" ? "free" : "gated"}]
    return "$group flop [expr {$pin eq "D" ? "data" : "scan"} ] input"
  }
  if {[$master isSequential] && $pin eq "SE"} {
    return "flop scan enable"
  }
  if {[string match ICG* [$master getName]]} {
    return "clock gate $pin"
  }
  return "other"
}

# Time hold with the derates again, to find where each delayed path starts
set_timing_derate -early 0.95
set_timing_derate -late 1.05
proc start_class {pin branch} {
  set path [lindex [find_timing_paths -path_delay min -to [sta::db_to_sta_pin $pin]] 0]
  if {$path eq ""} {
    return "untimed"
  }
  set name [get_full_name [get_property $path startpoint]]
  set slash [string last / $name]
  if {$slash < 0} {
    return "port"
  }
  set inst [$::block findInst [string range $name 0 $slash-1]]
  if {$inst eq "NULL"} {
    return "unknown"
  }
  if {[[$inst getMaster] getName] eq "mte_tile"} {
    return "tile"
  }
  set start_branch [dict get $::flop_branch [$inst getName]]
  if {$start_branch eq $branch} {
    return "same branch"
  }
  return [expr {$start_branch eq "free" ? "free flop" : "gated flop"}]
}

set classes {}
set starts {}
set buffers 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr buffers
  set kinds {}
  foreach load [hold_loads $inst] {
    set kind [load_class $load]
    if {$kind ni $kinds} {
      lappend kinds $kind
    }
  }
  set kind [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "mixed"}]
  dict incr classes $kind
  lassign [lindex [hold_loads $inst] 0] load_kind object
  if {[string match "* flop * input" $kind]} {
    dict incr starts "$kind, from [start_class $object [dict get $::flop_branch [[$object getInst] getName]]]"
  }
}
set handle [open $out/hold_buffers_$corner.txt w]
puts "branches: $buffers hold buffers"
puts $handle "hold buffers $buffers"
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
  puts [format "branches: %6d feeding %s" $count $kind]
  puts $handle [format "%6d %s" $count $kind]
}
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $starts] {
  puts [format "branches: %6d feeding %s" $count $kind]
  puts $handle [format "%6d %s" $count $kind]
}
close $handle
