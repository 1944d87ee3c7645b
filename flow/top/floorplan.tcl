# Top floorplan

set block [ord::get_db_block]
set tile [[ord::get_db] findMaster mte_tile]
set tile_width [ord::dbu_to_microns [$tile getWidth]]
set tile_height [ord::dbu_to_microns [$tile getHeight]]
set channel $::env(TILE_CHANNEL)
set row_channel $::env(ROW_CHANNEL)
set edge $::env(DIE_EDGE)
set ratio $::env(DIE_ASPECT)
set margin 1.08
set site_width 0.054
set row_height 0.27
set db [ord::get_db]

# Measure the top's own cells, flops at their scan size
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  if {[regexp {^DFFHQN?(x[0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cell_count
}
set routed_area [expr {$cell_area * $::env(TOP_ROUTED_GROWTH)}]
puts [format "Top outline: %d cells of the top, %.1f um2 with scan flops, %.1f um2 with taps expected once routed (x %.3f)" \
  $cell_count $cell_area $routed_area $::env(TOP_ROUTED_GROWTH)]

# Step the tiles on the M4 and M5 track pitch, so every tile's pins meet the top's tracks alike
set grid 0.048
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
set pitch_x [snap_up [expr {$tile_width + $channel}] $grid]
set pitch_y [snap_up [expr {$tile_height + $row_channel}] $grid]
set array_width [expr {3 * $pitch_x + $tile_width}]
set array_height [expr {3 * $pitch_y + $tile_height}]

# Size the south strip for the top's routed cells and taps at the target utilization, and widen
# the die past the array until it meets the die ratio. The strip's rows span the core's width,
# so the strip and the width depend on each other; a few passes settle them.
set utilization $::env(TOP_UTILIZATION)
set die_width [expr {$array_width + 2 * $edge}]
for {set pass 0} {$pass < 8} {incr pass} {
  set core_width [expr {$die_width - 2 * $margin}]
  set strip [expr {$routed_area / $utilization / $core_width + $margin}]
  set die_height [expr {$strip + $pitch_y - $tile_height + $array_height + $edge}]
  set die_width [expr {max($die_height / $ratio, $array_width + 2 * $edge)}]
}

# Snap the die to whole sites and an even number of rows. Where snapping takes it past the
# locked die area, the strip gives up two rows at a time and the width follows the ratio.
set rows [expr {2 * int(ceil(($die_height - 2 * $margin) / $row_height / 2.0))}]
while 1 {
  set die_height [expr {$rows * $row_height + 2 * $margin}]
  set die_width [expr {max($die_height / $ratio, $array_width + 2 * $edge)}]
  set die_width [expr {[snap_up [expr {$die_width - 2 * $margin}] [expr {2 * $site_width}]] + 2 * $margin}]
  if {$die_width * $die_height <= $::env(DIE_AREA_MAX)} {
    break
  }
  incr rows -2
}
set array_x [expr {floor(($die_width - $array_width) / 2 / $grid) * $grid}]
set side [expr {$array_x}]

# Stack the rows of tiles down from the north edge; the south strip takes what remains
set top_row_y [expr {floor(($die_height - $edge - $tile_height) / $grid) * $grid}]
set array_y [expr {$top_row_y - 3 * $pitch_y}]
set strip [expr {$array_y - ($pitch_y - $tile_height)}]
set strip_area [expr {($strip - $margin) * ($die_width - 2 * $margin)}]
puts [format "Top outline: die %.3f x %.3f um (W:H 1:%.3f), tile %.3f x %.3f um, pitch %.3f x %.3f um" \
  $die_width $die_height [expr {$die_height / $die_width}] $tile_width $tile_height $pitch_x $pitch_y]
puts [format "Top outline: channels %.3f um across and %.3f um up, margins %.3f um west and %.3f um east" \
  [expr {$pitch_x - $tile_width}] [expr {$pitch_y - $tile_height}] $side \
  [expr {$die_width - $side - $array_width}]]
puts [format "Top outline: south strip %.3f um high, %.1f um2 of rows, %.1f%% utilization by the expected cells" \
  $strip $strip_area [expr {100.0 * $routed_area / $strip_area}]]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Place the tiles by name, row 0 in the south and column 0 in the west, all unmirrored so that
# each drain output lies straight below the drain input of the tile beneath
set placed 0
foreach inst [$block getInsts] {
  if {![regexp {^u_tile_r([0-3])_c([0-3])$} [$inst getName] -> row column]} {
    continue
  }
  set x [expr {$array_x + $column * $pitch_x}]
  set y [expr {$array_y + $row * $pitch_y}]
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 16} {
  error "found $placed of the 16 tiles u_tile_r*_c*"
}

source [file join [file dirname [info script]] .. pins.tcl]

# Write the south-edge pin order for this die and place the streams and stall where it puts
# them, so that the layout and this hand-off view give the same positions
puts [exec $::env(PYTHON_EXE) [file join [file dirname [info script]] .. .. scripts pin_order.py] \
  --die-width $die_width --margin $margin --output $::env(PIN_ORDER_FILE)]
set pin_length 0.192
set pin_file [open $::env(PIN_ORDER_FILE)]
foreach line [split [read $pin_file] \n] {
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  if {[llength $line] != 4 || [lindex $line 1] ne "south"} {
    error "unexpected line in $::env(PIN_ORDER_FILE): $line"
  }
  lassign $line name side layer along
  place_pin -pin_name $name -layer $layer -location [list $along [expr {$pin_length / 2}]] \
    -pin_size [list 0.024 $pin_length]
}
close $pin_file

# Place APB, clocks, resets and scan on the west edge beside the strip, south to north. Each
# chain's scan input and output sit together at the height of the band of flops it sweeps.
set west [concat [bus_ports apb_psel] [bus_ports apb_penable] [bus_ports apb_pwrite] \
  [bus_ports apb_paddr*] [bus_ports apb_pwdata*] [bus_ports apb_prdata*] [bus_ports apb_pready] \
  [bus_ports apb_pslverr] [bus_ports apb_rst_n] [bus_ports apb_clk] [bus_ports core_clk] \
  [bus_ports core_rst_n] [bus_ports scan_en]]
set scan_in [bus_ports scan_in*]
set scan_out [bus_ports scan_out*]
set chains [llength $scan_in]
set count [expr {[llength $west] + 2 * $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set position [expr {int(($chain + 0.5) * $count / $chains) - 1}]
  set west [linsert $west $position [lindex $scan_in $chain] [lindex $scan_out $chain]]
}
place_edge $west west $margin $strip
