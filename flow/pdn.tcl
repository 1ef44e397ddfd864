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
set band_spans {}
for {set x $m7_origin} {$x < [microns [$die xMax]]} {set x [expr {$x + $band_period}]} {
  set band_lx [expr {max([microns [$die xMin]], $x - $m7_pitch / 2)}]
  set band_ux [expr {min([microns [$die xMax]], $x + ($band_tracks - 0.5) * $m7_pitch)}]
  odb::dbObstruction_create $block $m7 [dbu $band_lx] [$die yMin] [dbu $band_ux] [$die yMax]
  lappend band_spans [list $band_lx $band_ux]
  incr bands
}
puts [format "Power grid: %d M7 bands of %d tracks every %.3f um" $bands $band_tracks $band_period]

# Vertical straps and their via stacks stay between the bands
lassign [m5_straps] m5_vdd m5_period
proc core_offset {x period} {
  set core_lx [lindex [core_box] 0]
  return [expr {fmod($x - $core_lx + 10 * $period, $period)}]
}

# Core grid with the block's supply pins on M9. M6 has no straps and is
# left to signals, which over the register files have no other horizontal
# layer. The M5-M8 stacks keep to two rows of cuts, so that they land on M6
# only 0.132 um tall: a landing as tall as the M8 strap broke the 0.64 um
# limit on M6 height (rule M6.W.2) and closed M6 tracks at every stack. M8
# pairs every 5.4 um give each M5 strap a stack of each net that often.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.648 -pitch $m5_period \
  -offset [core_offset [expr {$m5_vdd - 0.06}] $m5_period]
add_pdn_stripe -grid core -layer M8 -width 0.384 -spacing 0.6 -pitch 5.4 -offset 2.865
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch [expr {2 * $m5_period}] \
  -offset [core_offset [expr {$m5_vdd - 0.8}] [expr {2 * $m5_period}]]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Register files: a grid of its own over each file, whose M5 straps take the
# place of the core pair there and fill the stretch between two M7 bands,
# VSS and VDD in turn, with a stack to M8 at every crossing. With the core
# pair alone, one 0.12 um strap carried all of a file's current and the
# selector file saw a 4% drop. The straps are 0.408 um wide, the widest
# that the grid tool offers under the 0.48 um limit on M5 width (M5.W.2).
#
# Six straps rather than four give every row of stacks that pdn_finish.tcl
# keeps three stacks of each net. At 1.1 GHz most of the selector file's
# drop lay in the stacks and in M8 above them, not in the file straps, and
# the added stacks land on rows whose M6 tracks are closed already.
set file_strap_width 0.408
set file_straps 6
set band_margin 0.02
set files 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst getOrient] ne "R0"} {
    utl::error FLW 940 "[$inst getName] is turned ([$inst getOrient]); the grid feeds files in R0 only"
  }
  set box [$inst getBBox]
  set file_lx [microns [$box xMin]]
  set file_ux [microns [$box xMax]]

  # Find the stretch between two bands that lies over the file
  set zone {}
  for {set i 0} {$i + 1 < [llength $band_spans]} {incr i} {
    set zone_lx [expr {[lindex $band_spans $i 1] + $band_margin}]
    set zone_ux [expr {[lindex $band_spans [expr {$i + 1}] 0] - $band_margin}]
    if {$zone_lx >= $file_lx && $zone_ux <= $file_ux} {
      set zone [list $zone_lx $zone_ux]
      break
    }
  }
  if {$zone eq {}} {
    utl::error FLW 941 "no stretch between the M7 bands lies over [$inst getName]"
  }

  # Spread the straps over the stretch. The offset places the first strap's
  # centre line, counted from the file's west edge.
  lassign $zone zone_lx zone_ux
  set first [expr {$zone_lx + $file_strap_width / 2}]
  set step [snap [expr {($zone_ux - $zone_lx - $file_strap_width) / ($file_straps - 1)}] 0.002]
  set grid "file_$files"
  define_pdn_grid -name $grid -voltage_domains CORE -macro -instances [list "^[string map {. \\.} [$inst getName]]\$"] \
    -halo {1.0 1.0 1.0 1.0}
  add_pdn_stripe -grid $grid -layer M5 -width $file_strap_width -spacing [expr {$step - $file_strap_width}] \
    -pitch [expr {2 * $step}] -offset [expr {$first - $file_lx}] -number_of_straps [expr {$file_straps / 2}]
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 2
  puts [format "Power grid: %s gets %d M5 straps from x = %.3f to %.3f um" [$inst getName] $file_straps $zone_lx $zone_ux]
  incr files
}
