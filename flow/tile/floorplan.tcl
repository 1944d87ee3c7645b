# Tile floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set site_width 0.054
set row_height 0.27

# Measure the cells, flops at their scan size
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQN?(x[0-9])_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cell_count
}

# Shape the tile so that the top's die comes out at its ratio. The die is 4 w + 3 c + 2 e wide
# and 4 h + 4 c + s + e high (tiles w x h, channels c, edge e, south strip s), so the tile's
# height is ratio * w plus a fixed offset, and its core area gives a quadratic in w.
set utilization $::env(TILE_UTILIZATION)
set margin [expr {20 * $site_width}]
set channel $::env(TILE_CHANNEL)
set strip $::env(STRIP_HEIGHT)
set edge $::env(DIE_EDGE)
set ratio $::env(DIE_ASPECT)
set height_offset [expr {($ratio * (3 * $channel + 2 * $edge) - (4 * $channel + $strip + $edge)) / 4.0}]

# Count the taps with the cells, since they share the core
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[ord::dbu_to_microns [$tap_master getWidth]] * $row_height}]

# Size the core for the routed cells, since the 68% holds at freeze. The clock tree, repair and
# hold buffers grew run tile_route_1 from 1,583.7 um2 synthesized (flops at scan size) to
# 1,699.6 um2 routed, 7.3%, and took a core sized on the netlist alone from 67.6% to 72.4%.
set routed_growth 1.073
set routed_area [expr {$cell_area * $routed_growth}]
set core_area [expr {$routed_area / $utilization}]
for {set pass 0} {$pass < 4} {incr pass} {
  set b [expr {$height_offset - 2 * $margin - 2 * $margin * $ratio}]
  set c [expr {-2 * $margin * ($height_offset - 2 * $margin) - $core_area}]
  set die_width [expr {(-$b + sqrt($b * $b - 4 * $ratio * $c)) / (2 * $ratio)}]
  set core_width [expr {$die_width - 2 * $margin}]
  set core_height [expr {$core_area / $core_width}]
  set rows [expr {int(ceil($core_height / $row_height))}]
  # Estimate the taps on the safe side: two end caps a row and one for every 50 um
  set taps [expr {int($rows * (2 + $core_width / 50.0))}]
  set core_area [expr {($routed_area + $taps * $tap_area) / $utilization}]
}

# Snap the core to sites and an even number of rows
set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {2 * int(ceil($core_area / ($sites * $site_width) / $row_height / 2.0))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "Tile outline: %d cells, %.1f um2 with scan flops, %.1f um2 expected routed, %d taps estimated" \
  $cell_count $cell_area $routed_area $taps]
puts [format "Tile outline: die %.3f x %.3f um, core %.3f x %.3f um (%d rows), utilization %.1f%% now, %.1f%% routed" \
  $die_width $die_height $core_width $core_height $rows \
  [expr {100.0 * ($cell_area + $taps * $tap_area) / ($core_width * $core_height)}] \
  [expr {100.0 * ($routed_area + $taps * $tap_area) / ($core_width * $core_height)}]]

# Stop if the netlist no longer fits the outline frozen with the top's floorplan
lassign $::env(TILE_OUTLINE) frozen_width frozen_height
if {abs($die_width - $frozen_width) > 1e-3 || abs($die_height - $frozen_height) > 1e-3} {
  error [format "tile outline %.3f x %.3f um differs from the frozen %.3f x %.3f um" \
    $die_width $die_height $frozen_width $frozen_height]
}

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

source [file join [file dirname [info script]] .. pins.tcl]

# Place the row bus and its control on the west edge, south to north
set west [concat [bus_ports row_data*] [bus_ports ctl_valid] [bus_ports ctl_acc] \
  [bus_ports ctl_first] [bus_ports ctl_last] [bus_ports ctl_pass]]
place_edge $west west $margin [expr {$die_height - $margin}]

# Place the column bus, control and drain output on the south edge, west to east
set south [concat [bus_ports col_data*] [bus_ports stall_in] [bus_ports fmt_row] [bus_ports fmt_col] \
  [bus_ports rst_n] [bus_ports clk] [bus_ports scan_en] [bus_ports scan_in*] [bus_ports scan_out*] \
  [bus_ports {drain_out\[*}] [bus_ports drain_out_valid]]
set south_x [place_edge $south south $margin [expr {$die_width - $margin}]]

# Place each drain input straight above its drain output, so the links between tile rows run straight
foreach name [concat [bus_ports {drain_in\[*}] [bus_ports drain_in_valid]] {
  set x [dict get $south_x [string map {drain_in drain_out} $name]]
  place_pin -pin_name $name -layer M5 -location [list $x [expr {$die_height - 0.096}]] -pin_size {0.024 0.192}
}
