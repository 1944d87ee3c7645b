# Top power grid

# Connect every supply pin, the tiles' too
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the tile rows' pitch and the core's origin
set block [ord::get_db_block]
set south_tile [$block findInst u_tile_r0_c0]
set tile_y [ord::dbu_to_microns [lindex [$south_tile getLocation] 1]]
set tile_pitch [expr {[ord::dbu_to_microns [lindex [[$block findInst u_tile_r1_c0] getLocation] 1]] - $tile_y}]
set tile_pitch_x [expr {[ord::dbu_to_microns [lindex [[$block findInst u_tile_r0_c1] getLocation] 0]] \
  - [ord::dbu_to_microns [lindex [$south_tile getLocation] 0]]}]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]

# Land M8 on every tile at the same points, those the tile's own grid was checked with
source [file join [file dirname [info script]] .. landing.tcl]
set tile_height [ord::dbu_to_microns [[$south_tile getMaster] getHeight]]
lassign [landing_rows $tile_height $tile_pitch] landing_pitch vdd_landing
puts [format "Top grid: M8 strap pairs every %.3f um, first VDD landing %.3f um above each tile's origin" \
  $landing_pitch $vdd_landing]

# Offset the straps from the core edge to their centre lines, VSS first
set landing_offset [expr {fmod($tile_y + $vdd_landing - $landing_pitch / 2 - $core_y + 100 * $landing_pitch, $landing_pitch)}]

# Rails and M5 straps in the strip and channels, M8 and M9 over the whole die
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 2.472 -pitch 5.184 -offset 1.296
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing [expr {floor(500 * $landing_pitch - 1600) / 1000.0}] \
  -pitch $landing_pitch -offset $landing_offset
set m9_pitch [expr {round(500 * $tile_pitch_x) / 1000.0}]
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing [expr {floor(500 * $m9_pitch - 1600) / 1000.0}] \
  -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]

# Space the cuts of the stacked vias as the design rules want for V6 and V8. Keep the M5 to
# M8 stacks to six rows of cuts, because their M6 pad stands across that layer's direction
# and may be no taller than 640 nm (M6.W.2). Six rows give 624 nm, a full strap 1536 nm.
set stack_rows 6
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows $stack_rows
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Read the rows at which the tile's sign-off takes its supply sources
set landing_file [open $::env(TILE_LANDING_FILE)]
set landing_text [read $landing_file]
close $landing_file
array set landing {}
foreach {line net points} [regexp -all -inline -line {^sources\.(\w+) = (.*)$} $landing_text] {
  set rows {}
  foreach {point y} [regexp -all -inline {\["M5", [\d.]+, ([\d.]+)\]} $points] {
    lappend rows $y
  }
  set landing($net) [lsort -real -unique $rows]
}
if {![info exists landing(VDD)] || ![info exists landing(VSS)]} {
  error "no VDD and VSS landing rows in $::env(TILE_LANDING_FILE)"
}

# Put one M8 strap over every tile at each landing row, measured from the tile's own origin.
# The straps of the core grid keep their pitch in the strip and channels only, because their
# pitch is rounded to the nanometre and need not divide the tile row pitch exactly.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells mte_tile -halo {0 0 0 0}
foreach net {VDD VSS} {
  foreach row $landing($net) {
    add_pdn_stripe -grid tiles -layer M8 -width 1.6 -nets $net -number_of_straps 1 \
      -pitch $landing_pitch -offset $row
  }
  puts "Top grid: M8 $net straps over each tile at $landing($net) um"
}
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows $stack_rows
add_pdn_connect -grid tiles -layers {M8 M9} -cut_pitch {0.114 0.114}
