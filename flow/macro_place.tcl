# Macro placement

source $::env(LAYOUT_SCRIPTS)/plan.tcl

lassign [core_box] core_lx core_ly core_ux core_uy
set core_height [expr {$core_uy - $core_ly}]

# Find the register files and name them by their store
set ::macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {sample_group(\d)_macro(\d)} $name -> group index]} {
    dict set ::macros "sample $group $index" $inst
  } elseif {[regexp {plane_macro(\d)} $name -> index]} {
    dict set ::macros "plane $index" $inst
  } elseif {[regexp {selector_macro} $name]} {
    dict set ::macros "selector" $inst
  } else {
    utl::error FLW 921 "macro $name belongs to no store"
  }
}
if {[dict size $::macros] != 10} {
  utl::error FLW 922 "found [dict size $::macros] of the ten register files"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Step a file east by whole sites until an M3 track crosses its pins, which
# are 24 nm wide at the west edge, and no M5 track runs inside them. The
# file's nets come from the logic on the low layers and reach the pins
# through M3. With the pins between two M3 tracks, detailed routing left 678
# violations along the column's west edge (record Outline and input
# registers). With an M5 track through the pins' middle, it left 635
# violations on M4 between the wide outline's first sample files' pins
# and the files' M4 supply stripes 24 nm east of them, and none once the
# files were stepped clear (record Wide outline trial).
proc align_to_m3 {x inst} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set pin_box [lindex [[lindex [[[$inst getMaster] findMTerm wclk] getMPins] 0] getGeometry] 0]
  set tracks [[$block findTrackGrid [$tech findLayer M3]] getGridX]
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set m5_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]
  set m5_origin [lindex $m5_tracks 0]
  set m5_pitch [expr {[lindex $m5_tracks 1] - $m5_origin}]
  set x [dbu [snap $x 0.054]]
  for {set step 0} {$step < 40} {incr step} {
    set pin_lx [expr {$x + [$pin_box xMin]}]
    set pin_ux [expr {$x + [$pin_box xMax]}]
    set m3_through [expr {$origin + (($pin_ux - $origin) / $pitch) * $pitch >= $pin_lx}]
    set m5_next [expr {$m5_origin + (($pin_lx - $m5_origin + $m5_pitch - 1) / $m5_pitch) * $m5_pitch}]
    set m5_inside [expr {$m5_next > $pin_lx && $m5_next < $pin_ux}]
    if {$m3_through && !$m5_inside} {
      return [microns $x]
    }
    incr x [dbu 0.054]
  }
  utl::error FLW 925 "no site within 40 of x = [microns $x] um puts an M3 track through the file pins and no M5 track inside them"
}

# Place one column from north to south with even gaps, pins facing west
proc place_column {stores x} {
  lassign [core_box] core_lx core_ly core_ux core_uy
  set total 0.0
  foreach store $stores {
    set total [expr {$total + [lindex [macro_size [dict get $::macros $store]] 1]}]
  }
  set gap [expr {($core_uy - $core_ly - $total) / ([llength $stores] + 1)}]
  if {$gap < 1.08} {
    utl::error FLW 923 [format "column of %d register files needs %.1f um, the core has %.1f" \
                          [llength $stores] $total [expr {$core_uy - $core_ly}]]
  }
  set top [expr {$core_uy - $gap}]
  foreach store $stores {
    set inst [dict get $::macros $store]
    lassign [macro_size $inst] width height
    set y [snap [expr {$top - $height}] 0.27]
    place_macro -macro_name [$inst getName] -location [list [snap $x 0.054] $y] -orientation R0
    set top [expr {$y - $gap}]
  }
}

# Place one row of files from west to east with a channel west of each, the
# last ending at x_east, flush with the core's north or south edge
proc place_row {stores x_east channel edge} {
  lassign [core_box] core_lx core_ly core_ux core_uy
  set x $x_east
  foreach store [lreverse $stores] {
    set inst [dict get $::macros $store]
    lassign [macro_size $inst] width height
    set x [align_to_m3 [expr {$x - $width}] $inst]
    if {$edge eq "north"} {
      set y [expr {$core_uy - $height}]
    } else {
      set y $core_ly
    }
    place_macro -macro_name [$inst getName] -location [list $x [snap $y 0.27]] -orientation R0
    set x [expr {$x - $channel}]
  }
}

# Place a column of files at x from the core's north edge down, 1.08 um
# apart
proc place_stack {stores x} {
  lassign [core_box] core_lx core_ly core_ux core_uy
  set top $core_uy
  foreach store $stores {
    set inst [dict get $::macros $store]
    lassign [macro_size $inst] width height
    set y [snap [expr {$top - $height}] 0.27]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    set top [expr {$y - 1.08}]
  }
}

# Move a turned register file west by less than one supply period, so that
# its upright M4 VDD pins lie under the core M5 VDD straps
proc align_to_straps {inst} {
  lassign [m5_straps] strap_x strap_period
  set master [$inst getMaster]
  set pin_box [lindex [[lindex [[$master findMTerm VDD] getMPins] 0] getGeometry] 0]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R90"} {
    set pin_centre [expr {[$box xMin] + [$master getHeight] - ([$pin_box yMin] + [$pin_box yMax]) / 2}]
  } else {
    set pin_centre [expr {[$box xMin] + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
  }
  set supply_period [dbu 1.536]
  set shift [expr {([dbu 100.0] * $supply_period + $pin_centre - [dbu $strap_x]) % $supply_period}]
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list [microns [expr {[$box xMin] - $shift}]] \
    [microns [$box yMin]]] -orientation [$inst getOrient] -exact
}

# Place one rung of the ladder: the lower file turned R270 and the upper one
# R90, so both pin edges face the channel between them, which runs west
proc place_rung {upper lower x y channel} {
  set lower_inst [dict get $::macros $lower]
  set upper_inst [dict get $::macros $upper]
  set lower_height [lindex [macro_size $lower_inst] 0]
  place_macro -macro_name [$lower_inst getName] -location [list [snap $x 0.054] [snap $y 0.27]] \
    -orientation R270
  align_to_straps $lower_inst
  set upper_y [expr {$y + $lower_height + $channel}]
  place_macro -macro_name [$upper_inst getName] -location [list [snap $x 0.054] [snap $upper_y 0.27]] \
    -orientation R90
  align_to_straps $upper_inst
}

# Every arrangement ends at the east edge of the macro band that the
# outline's settings give, so the packer strip against the east pins keeps
# its width
set band_east [plan_x [outline_setting MACRO_BAND_EAST]]
set arrangement $::env(MACRO_ARRANGEMENT)
puts "Macro placement: $arrangement, band ends at x = [format %.2f $band_east] um"

if {$arrangement eq "columns"} {
  # Two columns facing west: sample group 0 north, group 1 south, planes and
  # selector in the middle, the planes in the column next to the matcher
  set channel 4.32
  set macro_width [lindex [macro_size [dict get $::macros "sample 0 0"]] 0]
  set east_x [expr {$band_east - $macro_width}]
  set west_x [expr {$east_x - $channel - $macro_width}]
  set west_x [align_to_m3 $west_x [dict get $::macros "sample 0 0"]]
  place_column {"sample 0 0" "plane 0" "plane 1" "plane 2" "sample 1 0"} $west_x
  place_column {"sample 0 1" "sample 0 2" "selector" "sample 1 1" "sample 1 2"} $east_x
} elseif {$arrangement eq "ladder"} {
  # Five rungs from north to south in the same order of stores
  set channel 8.1
  set rungs {
    {"sample 0 0" "sample 0 1"}
    {"sample 0 2" "plane 0"}
    {"plane 1" "plane 2"}
    {"selector" "sample 1 0"}
    {"sample 1 1" "sample 1 2"}
  }
  set rung_height [expr {2 * [lindex [macro_size [dict get $::macros "plane 0"]] 0] + $channel}]
  set gap [expr {($core_height - 5 * $rung_height) / 6}]
  set long_side [lindex [macro_size [dict get $::macros "sample 0 0"]] 1]
  set x [expr {$band_east - $long_side - 1.536}]
  set y [expr {$core_uy - $gap - $rung_height}]
  foreach rung $rungs {
    place_rung {*}$rung $x $y $channel
    set y [expr {$y - $gap - $rung_height}]
  }
} elseif {$arrangement eq "rows"} {
  # Two rows of five files facing west, flush with the north and south
  # edges of the core, each file's pins opening into a channel west of it:
  # the plane files west, next to the matcher that reads them, and the
  # sample files east. The band between the rows stays free of files, for
  # the traffic to the packer and the east pins.
  set channel 4.32
  place_row {"plane 0" "plane 1" "sample 0 0" "sample 0 1" "sample 0 2"} $band_east $channel north
  place_row {"plane 2" "selector" "sample 1 0" "sample 1 1" "sample 1 2"} $band_east $channel south
} elseif {$arrangement eq "stacks"} {
  # The sample files in three columns of two and the plane and selector
  # files in two columns of two west of them, beside the matcher stages
  # that read the stored planes, every column flush with the north edge of
  # the core and its pins opening into a channel west of it. The band south
  # of the columns stays free of files.
  set channel 4.32
  set macro_width [lindex [macro_size [dict get $::macros "sample 0 0"]] 0]
  set x [expr {$band_east - $macro_width}]
  foreach stack {
    {"sample 1 1" "sample 1 2"} {"sample 0 2" "sample 1 0"} {"sample 0 0" "sample 0 1"}
    {"plane 2" "selector"} {"plane 0" "plane 1"}
  } {
    place_stack $stack [align_to_m3 $x [dict get $::macros [lindex $stack 0]]]
    set x [expr {$x - $channel - $macro_width}]
  }
} else {
  utl::error FLW 924 "MACRO_ARRANGEMENT is columns, ladder, rows or stacks, not $arrangement"
}

# Report where each file went
dict for {store inst} $::macros {
  set box [$inst getBBox]
  puts [format "  %-12s %-40s %-5s (%.2f, %.2f) to (%.2f, %.2f)" $store [$inst getName] [$inst getOrient] \
          [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
