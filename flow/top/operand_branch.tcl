# Operand clock branch

# Find the driver of a clock net
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Find the clock gate above a clock net
proc clock_gate_of {net} {
  while {[set driver [clock_driver $net]] ne ""} {
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Follow the operand streams from opa_data and opb_data through the gated
# register stages up to the tile inputs, and return the clock gates whose
# registers are mostly on that path
proc operand_gates {} {
  set block [ord::get_db_block]
  set operand_registers {}
  set frontier [get_ports {opa_data* opb_data*}]
  while {[llength $frontier] > 0} {
    set next {}
    foreach pin [get_fanout -from $frontier -endpoints_only] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [[$iterm getMTerm] getName] ne "D"} {
        continue
      }
      set register [$iterm getInst]
      set clock_pin [$register findITerm CLK]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
      }
      set gate [clock_gate_of [$clock_pin getNet]]
      if {$gate eq "" || [dict exists $operand_registers [$gate getName] [$register getName]]} {
        continue
      }
      dict set operand_registers [$gate getName] [$register getName] 1
      foreach output [$register getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [sta::db_to_sta_pin $output]
        }
      }
    }
    set frontier $next
  }

  set gates {}
  dict for {name registers} $operand_registers {
    set gate [$block findInst $name]
    set sinks [get_fanout -from [sta::db_to_sta_pin [$gate findITerm GCLK]] -endpoints_only]
    if {2 * [dict size $registers] >= [llength $sinks]} {
      lappend gates $gate
    }
  }
  return $gates
}
