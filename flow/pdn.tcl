# Power grid

source $::env(LAYOUT_SCRIPTS)/plan.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
lassign [core_box] core_lx core_ly core_ux core_uy
set die [$block getDieArea]

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Reserve a third of the M7 tracks for the top level: a band of 32 tracks
# in every 96, from track 0 of the M7 grid, over the whole block
set m7 [$tech findLayer M7]
set m7_grid [$block findTrackGrid $m7]
set m7_tracks [$m7_grid getGridX]
set m7_origin [microns [lindex $m7_tracks 0]]
set m7_pitch [microns [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]]
set band_period [expr {96 * $m7_pitch}]
set band_tracks 32
set bands 0
for {set x $m7_origin} {$x < [microns [$die xMax]]} {set x [expr {$x + $band_period}]} {
  set band_lx [expr {max([microns [$die xMin]], $x - $m7_pitch / 2)}]
  set band_ux [expr {min([microns [$die xMax]], $x + ($band_tracks - 0.5) * $m7_pitch)}]
  odb::dbObstruction_create $block $m7 [dbu $band_lx] [$die yMin] [dbu $band_ux] [$die yMax]
  incr bands
}
puts [format "Power grid: %d M7 bands of %d tracks every %.3f um" $bands $band_tracks $band_period]

# Vertical straps and their via stacks stay between the bands
lassign [m5_straps] m5_vdd m5_period
proc core_offset {x period} {
  set core_lx [lindex [core_box] 0]
  return [expr {fmod($x - $core_lx + 10 * $period, $period)}]
}

# Core grid with the block's supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.648 -pitch $m5_period \
  -offset [core_offset [expr {$m5_vdd - 0.06}] $m5_period]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 0.96 -spacing 0.5 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch [expr {2 * $m5_period}] \
  -offset [core_offset [expr {$m5_vdd - 0.8}] [expr {2 * $m5_period}]]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Register files: their M4 supply pins join the M5 straps above them, or
# the M6 straps where they are turned
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -cells {fakeregfile_128x64 fakeregfile_64x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}
define_pdn_grid -name turned_macros -voltage_domains CORE -macro -orient {R90 R270 MXR90 MYR90} \
  -cells {fakeregfile_128x64 fakeregfile_64x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid turned_macros -layers {M4 M6}
