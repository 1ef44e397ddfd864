# Spare cell placement

set block [ord::get_db_block]
set db [ord::get_db]
set flavour $::env(SPARE_FLAVOUR)
set group_count $::env(SPARE_GROUPS)
set units $::env(SPARE_UNITS)

# Count each unit's registers
set registers [dict create]
foreach unit $units {
  dict set registers $unit 0
}
set total 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach unit $units {
    if {[string match "u_${unit}.*" $name] || [string match "u_${unit}/*" $name]} {
      dict incr registers $unit
      incr total
    }
  }
}

# Share the groups among the units in proportion to their registers, the
# largest remainders taking the groups left over
set shares {}
set given 0
dict for {unit count} $registers {
  set exact [expr {double($group_count) * $count / $total}]
  dict set shares $unit [expr {int($exact)}]
  lappend remainders [list $unit [expr {$exact - int($exact)}]]
  incr given [expr {int($exact)}]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$given == $group_count} {
    break
  }
  dict incr shares [lindex $entry 0]
  incr given
}
puts "Spare cells: registers [join [lmap {unit count} $registers { format "%s %d" $unit $count }] {, }],\
      groups [join [lmap {unit count} $shares { format "%s %d" $unit $count }] {, }]"

# Find the regions: the logic west of the register files, from the input
# register strip to the files' halo, and the strip east of the files
lassign [core_box] core_lx core_ly core_ux core_uy
set files_west $core_ux
set files_east $core_lx
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set files_west [expr {min($files_west, [microns [$box xMin]])}]
    set files_east [expr {max($files_east, [microns [$box xMax]])}]
  }
}
set strip_east $core_lx
set sites [open $::env(RESULTS_DIR)/port_register_sites.tsv]
while {[gets $sites line] >= 0} {
  lassign [split $line \t] name x_dbu y_dbu
  set inst [$block findInst $name]
  if {[microns $x_dbu] < ($core_lx + $core_ux) / 2} {
    set strip_east [expr {max($strip_east, [microns [[$inst getBBox] xMax]])}]
  }
}
close $sites
# The flow passes the files' halo to the floorplan stage alone
namespace eval :: { source $::env(LAYOUT_SCRIPTS)/settings.tcl }
set halo [setting MACRO_ROWS_HALO_X]
set west_region [list $core_lx [expr {$files_west - $halo}]]
set east_region [list [expr {$files_east + $halo}] $core_ux]

# Lay out the lattice points: the packer's groups in one column down the
# east strip, the other units' groups in two columns west of the files, the
# matcher's down the west column and the evictor's down the east one, with
# the allocator's between them in both. The east column's end groups stand
# 6 um from the core's edges, since they also serve the rows above and
# below the files.
proc lattice {region columns rows {inset ""}} {
  lassign $region x_west x_east
  lassign [core_box] core_lx core_ly core_ux core_uy
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    if {$inset eq ""} {
      set y [expr {$core_uy - ($row + 0.5) * ($core_uy - $core_ly) / $rows}]
    } else {
      set y [expr {$core_uy - $inset - $row * ($core_uy - $core_ly - 2 * $inset) / ($rows - 1)}]
    }
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list [expr {$x_west + ($column + 0.5) * ($x_east - $x_west) / $columns}] $y]
    }
  }
  return $points
}
set lattice_kind [lindex $::env(SPARE_LATTICE) 0]
set plan {}
if {$lattice_kind eq "columns"} {
  set west_units {}
  set east_units [lrepeat [dict get $shares packer] packer]
  set west_count [expr {$group_count - [llength $east_units]}]
  set column_rows [expr {($west_count + 1) / 2}]
  foreach {side first} {0 matcher 1 evictor} {
    set column {}
    set others [dict get $shares allocator]
    set own [dict get $shares $first]
    set column_count [expr {$side == 0 ? $column_rows : $west_count - $column_rows}]
    set allocator_here [expr {$column_count - $own}]
    for {set k 0} {$k < $column_count} {incr k} {
      if {($k % 2 == 0 && $own > 0) || $allocator_here == 0} {
        lappend column $first
        incr own -1
      } else {
        lappend column allocator
        incr allocator_here -1
      }
    }
    dict set west_units $side $column
  }
  set plan {}
  set index 0
  foreach point [lattice $west_region 2 $column_rows] {
    set side [expr {$index % 2}]
    set row [expr {$index / 2}]
    set column [dict get $west_units $side]
    if {$row < [llength $column]} {
      lappend plan [list [lindex $column $row] {*}$point]
    }
    incr index
  }
  foreach point [lattice $east_region 1 [llength $east_units] 6.0] unit $east_units {
    lappend plan [list $unit {*}$point]
  }
} elseif {$lattice_kind eq "grid"} {
  # The packer's groups down the east strip as in the columns lattice; the
  # others in rows of points west of the strip, as many rows as the setting
  # lists counts. A point on a register file or its halo
  # moves to the nearest rows north or south of it, so that every gap
  # between the files' sites that holds rows gets its own point.
  set row_counts [lrange $::env(SPARE_LATTICE) 1 end]
  set east_units [lrepeat [dict get $shares packer] packer]
  set west_count [expr {$group_count - [llength $east_units]}]
  if {[tcl::mathop::+ {*}$row_counts] != $west_count} {
    utl::error FLW 985 "SPARE_LATTICE rows hold [tcl::mathop::+ {*}$row_counts] points, not the $west_count groups west of the east strip"
  }
  set halo_y [setting MACRO_ROWS_HALO_Y]
  set keep_outs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keep_outs [list [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box yMin]] - $halo_y}] \
                           [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo_y}]]
    }
  }
  proc covered {x y keep_outs} {
    foreach keep_out $keep_outs {
      lassign $keep_out kx1 ky1 kx2 ky2
      if {$x > $kx1 && $x < $kx2 && $y > $ky1 && $y < $ky2} {
        return 1
      }
    }
    return 0
  }
  lassign $west_region x_west x_east
  set x_east [lindex $east_region 0]
  # Every row's end points stand half the fullest row's spacing in from the
  # region's ends, so that a row of fewer points still serves the edges
  set rows [llength $row_counts]
  set inset [expr {($x_east - $x_west) / (2.0 * [tcl::mathfunc::max {*}$row_counts])}]
  set points {}
  set row 0
  foreach count $row_counts {
    set y [expr {$core_uy - ($row + 0.5) * ($core_uy - $core_ly) / $rows}]
    for {set column 0} {$column < $count} {incr column} {
      if {$count == 1} {
        set x [expr {($x_west + $x_east) / 2}]
      } else {
        set x [expr {$x_west + $inset + $column * ($x_east - $x_west - 2 * $inset) / ($count - 1)}]
      }
      set moved $y
      for {set step 1} {[covered $x $moved $keep_outs] && $step < 1000} {incr step} {
        set offset [expr {(($step + 1) / 2) * 0.27 * ($step % 2 ? -1 : 1)}]
        if {$y + $offset > $core_ly + 1.0 && $y + $offset < $core_uy - 1.0} {
          set moved [expr {$y + $offset}]
        }
      }
      if {[covered $x $moved $keep_outs]} {
        utl::error FLW 986 [format "no rows north or south of the lattice point (%.2f, %.2f)" $x $y]
      }
      lappend points [list $x $moved]
    }
    incr row
  }
  # The matcher's groups take the westmost points and the evictor's the
  # eastmost, the allocator's those between
  set points [lsort -real -index 0 $points]
  set matcher_groups [dict get $shares matcher]
  set evictor_groups [dict get $shares evictor]
  set index 0
  foreach point $points {
    if {$index < $matcher_groups} {
      set unit matcher
    } elseif {$index >= [llength $points] - $evictor_groups} {
      set unit evictor
    } else {
      set unit allocator
    }
    lappend plan [list $unit {*}$point]
    incr index
  }
  foreach point [lattice $east_region 1 [llength $east_units] 6.0] unit $east_units {
    lappend plan [list $unit {*}$point]
  }
} else {
  utl::error FLW 985 "SPARE_LATTICE is columns or grid, not $lattice_kind"
}

# Build each group: its logic cells with every input on a tie cell of
# their own, open outputs and dont_touch, then scan flip-flops with D and SI
# on a second tie cell, clock on the core clock's net and SE on scan_en.
# The flip-flops stay free of dont_touch, which would stop the tree builder,
# and are stitched into the chains with the others.
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [$block findNet scan_en]
set tie_master [$db findMaster "TIELOx1_ASAP7_75t_$flavour"]
set flop_master [$db findMaster "SDFHx1_ASAP7_75t_$flavour"]
set sites_file $::env(RESULTS_DIR)/spare_sites.tsv
set sites_channel [open $sites_file w]
set group 0
set centres {}
set area 0.0
set cells 0
foreach entry $plan {
  lassign $entry unit x y
  set prefix [format "spare_g%02d" $group]
  set members {}

  set logic_tie [odb::dbInst_create $block $tie_master "${prefix}_tie_logic"]
  set logic_net [odb::dbNet_create $block "${prefix}_logic_zero"]
  [$logic_tie findITerm L] connect $logic_net
  lappend members $logic_tie
  set position 0
  foreach cell $::env(SPARE_CELLS) {
    set master [$db findMaster "${cell}_ASAP7_75t_$flavour"]
    if {$master eq "NULL"} {
      utl::error FLW 981 "no master ${cell}_ASAP7_75t_$flavour for the spare groups"
    }
    set inst [odb::dbInst_create $block $master [format "%s_%s_%d" $prefix [string tolower $cell] $position]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $logic_net
      }
    }
    lappend members $inst
    incr position
  }

  set flop_tie [odb::dbInst_create $block $tie_master "${prefix}_tie_flop"]
  set flop_net [odb::dbNet_create $block "${prefix}_flop_zero"]
  [$flop_tie findITerm L] connect $flop_net
  lappend members $flop_tie
  for {set k 0} {$k < $::env(SPARE_FLOPS)} {incr k} {
    set flop [odb::dbInst_create $block $flop_master "${prefix}_flop_$k"]
    [$flop findITerm D] connect $flop_net
    [$flop findITerm SI] connect $flop_net
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect $scan_enable
    lappend members $flop
  }

  # Put the cells on free sites within 2.16 um either side of the lattice
  # point, widest first, nearest rows first, and fix them. A group spread
  # along two rows took 10.7 um of the 12 um east strip.
  set row_y [expr {$core_ly + floor(($y - $core_ly) / $::slice(row_height)) * $::slice(row_height)}]
  set x [snap $x $::slice(site_width)]
  set ordered [lsort -command {apply {{a b} {
    expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
  }}} $members]
  foreach inst $ordered {
    set placed 0
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
      if {[place_register $inst $x [expr {$row_y + $step * $::slice(row_height)}] $sites_channel 0 40]} {
        set placed 1
        break
      }
    }
    if {!$placed} {
      utl::error FLW 982 [format "no free site near (%.2f, %.2f) for %s" $x $y [$inst getName]]
    }
    $inst setPlacementStatus LOCKED
    if {[microns [[$inst getBBox] xMin]] < $strip_east} {
      utl::error FLW 983 "[$inst getName] lies in the input register strip"
    }
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    set area [expr {$area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
    incr cells
  }
  $logic_net setDoNotTouch 1

  # Record the group's centre, the mean of its cells' centres
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + [microns [expr {[$box xMin] + [$box xMax]}]] / 2}]
    set sum_y [expr {$sum_y + [microns [expr {[$box yMin] + [$box yMax]}]] / 2}]
  }
  set centre [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  lappend centres $centre
  puts $sites_channel [format "#group\t%s\t%s\t%.3f\t%.3f" $prefix $unit {*}$centre]
  incr group
}
close $sites_channel

# Measure the reach: the farthest that any point of a row lies from the
# nearest group centre, in Manhattan distance, sampled every 0.5 um along
# every row and at each row's ends
set reach 0.0
set farthest {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set points {}
  for {set x [microns [$box xMin]]} {$x < [microns [$box xMax]]} {set x [expr {$x + 0.5}]} {
    lappend points $x
  }
  lappend points [microns [$box xMax]]
  foreach x $points {
    set nearest 1e9
    foreach centre $centres {
      lassign $centre group_x group_y
      set nearest [expr {min($nearest, abs($x - $group_x) + abs($y - $group_y))}]
    }
    if {$nearest > $reach} {
      set reach $nearest
      set farthest [list $x $y]
    }
  }
}
puts [format "Spare cells: every row site within %.1f um of a group centre, farthest at (%.1f, %.1f), limit %s um" \
        $reach {*}$farthest $::env(SPARE_REACH)]
if {$reach > $::env(SPARE_REACH)} {
  utl::error FLW 984 [format "a row site lies %.1f um from the nearest spare group" $reach]
}
puts [format "Spare cells: %d groups of %d cells, %d cells, %.1f um2, sites in %s" \
        $group [expr {[llength $::env(SPARE_CELLS)] + $::env(SPARE_FLOPS) + 2}] $cells $area $sites_file]
