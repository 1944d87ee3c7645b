# Top clock tree setup

# Estimate clock wires as M5, where the tree's trunks run. The platform's
# default of 51 ohm/um is nearly three times M5's and overstates the latency.
set_wire_rc -clock -layer M5

source [file join [file dirname [info script]] operand_branch.tcl]
set block [ord::get_db_block]

# Give the gates whose registers are mostly on the operand path a branch of
# their own, so that the tree balances them with one another below a single
# buffer and the timing repair can set the branch's lead at one place
set operand_pins {}
set sum_x 0
set sum_y 0
foreach gate [operand_gates] {
  lappend operand_pins [sta::db_to_sta_pin [$gate findITerm CLK]]
  lassign [$gate getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set count [llength $operand_pins]
insert_buffer -net core_clk -load_pins $operand_pins -buffer_cell BUFx12f_ASAP7_75t_L \
  -location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]] \
  -buffer_name operand_clock_root -net_name operand_clock
puts "Operand clock branch: $count clock gates on the path from the operand ports to the tiles"
