# Top clock tree setup

# Estimate clock wires as M5, where the tree's trunks run. The platform's
# default of 51 ohm/um is nearly three times M5's and overstates the latency.
set_wire_rc -clock -layer M5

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
# register stages up to the tile inputs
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

# Give the gates whose registers are mostly on that path a branch of their
# own, so that the tree balances them with one another below a single buffer
# and the timing repair can set the branch's lead at one place
set operand_pins {}
set sum_x 0
set sum_y 0
dict for {name registers} $operand_registers {
  set gate [$block findInst $name]
  set sinks [get_fanout -from [sta::db_to_sta_pin [$gate findITerm GCLK]] -endpoints_only]
  if {2 * [dict size $registers] >= [llength $sinks]} {
    lappend operand_pins [sta::db_to_sta_pin [$gate findITerm CLK]]
    lassign [$gate getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
}
set count [llength $operand_pins]
insert_buffer -net core_clk -load_pins $operand_pins -buffer_cell BUFx12f_ASAP7_75t_L \
  -location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]] \
  -buffer_name operand_clock_root -net_name operand_clock
puts "Operand clock branch: $count clock gates on the path from the operand ports to the tiles"
