# Bit-slice placement

source $::env(LAYOUT_SCRIPTS)/plan.tcl

set block [ord::get_db_block]
lassign [core_box] core_lx core_ly core_ux core_uy
set ::slice(lane_height) [expr {($core_uy - $core_ly) / 8}]
set ::slice(row_height) 0.27
set ::slice(site_width) 0.054
set lane_height $::slice(lane_height)

# Registers of the lane slices by unit, lane and register name, bit 0 first.
# Names are flat, so the lane sits in an escaped index: u_matcher.gen_lane\[3\].
proc slice_registers {unit generate} {
  set bits {}
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp "^${unit}\[./\]${generate}\\\[(\\d+)\\\]\[./\](.+)$" $name -> lane rest]} {
      continue
    }
    regsub {\$.*$} $rest {} rest
    if {![regexp {^(.*)\[(\d+)\]$} $rest -> register bit]} {
      set register $rest
      set bit 0
    }
    dict lappend bits [list $lane $register] [list $bit $inst]
  }
  foreach key [lsort -dictionary [dict keys $bits]] {
    lassign $key lane register
    dict set found $lane $register [lmap bit [lsort -integer -index 0 [dict get $bits $key]] { lindex $bit 1 }]
  }
  return $found
}

# Stage of each register of a lane: one more than the latest register of
# the same lane in its fan-in, so that stages run west to east
proc register_stages {registers} {
  set owner {}
  dict for {register insts} $registers {
    foreach inst $insts {
      dict set owner [$inst getName] $register
    }
  }
  set sources {}
  dict for {register insts} $registers {
    set data_pins [lmap inst $insts { get_pins "[$inst getName]/D" }]
    set feeding {}
    foreach cell [get_fanin -to $data_pins -startpoints_only -only_cells] {
      set name [[sta::sta_to_db_inst $cell] getName]
      if {[dict exists $owner $name] && [dict get $owner $name] ne $register} {
        dict set feeding [dict get $owner $name] 1
      }
    }
    dict set sources $register [dict keys $feeding]
  }
  set stages [dict map {register feeding} $sources { expr 0 }]
  for {set pass 0} {$pass < [dict size $registers]} {incr pass} {
    set changed 0
    dict for {register feeding} $sources {
      foreach source $feeding {
        if {[dict get $stages $source] + 1 > [dict get $stages $register]} {
          dict set stages $register [expr {[dict get $stages $source] + 1}]
          set changed 1
        }
      }
    }
    if {!$changed} {
      break
    }
  }
  return $stages
}

# Place one lane slice. The registers of each stage run down columns, bit 0
# first with a free row between registers, and the columns of all stages
# share the width evenly, stage 0 at the first_side end (west or east). A
# row step of 2 leaves every other row of a column free.
proc place_slice {registers lane_top x_west x_east first_side sites_channel {row_step 1}} {
  set row_height $::slice(row_height)
  set core_ly [lindex [core_box] 1]
  set rows [expr {(int($::slice(lane_height) / $row_height) - 2) / $row_step}]
  set stages [register_stages $registers]
  set last_stage [tcl::mathfunc::max {*}[dict values $stages]]

  set columns {}
  for {set stage 0} {$stage <= $last_stage} {incr stage} {
    set column {}
    dict for {register stage_of} $stages {
      if {$stage_of != $stage} {
        continue
      }
      foreach inst [dict get $registers $register] {
        if {[llength $column] == $rows} {
          lappend columns $column
          set column {}
        }
        lappend column $inst
      }
      if {[llength $column] > 0 && [llength $column] < $rows} {
        lappend column {}
      }
    }
    if {[llength $column] > 0} {
      lappend columns $column
    }
  }

  set pitch [expr {($x_east - $x_west) / [llength $columns]}]
  if {$pitch < 1.62} {
    utl::error FLW 943 [format "%d register columns do not fit in %.1f um" [llength $columns] [expr {$x_east - $x_west}]]
  }
  set placed 0
  set index 0
  foreach column $columns {
    if {$first_side eq "west"} {
      set x [expr {$x_west + ($index + 0.5) * $pitch}]
    } else {
      set x [expr {$x_east - ($index + 0.5) * $pitch}]
    }
    set row 0
    foreach inst $column {
      if {$inst ne ""} {
        set y [expr {$lane_top - ($row * $row_step + 2) * $row_height}]
        set y [expr {$core_ly + floor(($y - $core_ly) / $row_height + 1e-6) * $row_height}]
        place_register $inst [snap $x $::slice(site_width)] $y $sites_channel
        incr placed
      }
      incr row
    }
    incr index
  }
  return $placed
}

# Put a register on the free site in a row nearest to x, in the orientation
# of its row, and hold it there through global placement and legalisation.
# Unless required, a row without a free site within the given number of
# sites either side returns 0.
proc place_register {inst x y sites_channel {required 1} {reach 100}} {
  set block [ord::get_db_block]
  set y_dbu [dbu $y]
  set width [[$inst getMaster] getWidth]
  set step [dbu $::slice(site_width)]
  set taken [expr {[info exists ::slice(taken,$y_dbu)] ? $::slice(taken,$y_dbu) : {}}]
  set rows {}
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y_dbu} {
      lappend rows $row
    }
  }
  set found ""
  for {set try 0} {$try < 2 * $reach && $found eq ""} {incr try} {
    set x_dbu [expr {[dbu $x] + ($try % 2 ? -1 : 1) * (($try + 1) / 2) * $step}]
    foreach row $rows {
      set box [$row getBBox]
      if {$x_dbu < [$box xMin] || $x_dbu + $width > [$box xMax]} {
        continue
      }
      set free 1
      foreach span $taken {
        lassign $span lx ux
        if {$x_dbu < $ux && $x_dbu + $width > $lx} {
          set free 0
          break
        }
      }
      if {$free} {
        set found $row
        break
      }
    }
  }
  if {$found eq "" && !$required} {
    return 0
  }
  if {$found eq ""} {
    utl::error FLW 944 [format "no free site near (%.3f, %.3f) for %s" $x $y [$inst getName]]
  }
  lappend ::slice(taken,$y_dbu) [list $x_dbu [expr {$x_dbu + $width}]]
  $inst setOrient [$found getOrient]
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus FIRM
  puts $sites_channel "[$inst getName]\t$x_dbu\t$y_dbu"
  return 1
}

# Note the fixed cells, taps among them, that the registers must not overlap
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend ::slice(taken,[$box yMin]) [list [$box xMin] [$box xMax]]
  }
}

set sites_file $::env(RESULTS_DIR)/bit_slice_sites.tsv
set sites_channel [open $sites_file w]

# Matcher lanes from north to south, lane 0 north, stages west to east,
# registers in every other row like the evictor's below. The band's ends
# come from the outline's settings.
lassign [outline_setting MATCHER_BAND] matcher_west matcher_east
set matcher [slice_registers u_matcher gen_lane]
set matcher_count 0
dict for {lane registers} $matcher {
  set lane_top [expr {$core_uy - $lane * $lane_height}]
  incr matcher_count [place_slice $registers $lane_top [plan_x $matcher_west] [plan_x $matcher_east] west $sites_channel 2]
}

# Evictor column lanes, their registers in every other row: the last two
# stages filled whole columns, whose registers close M2, and global routing
# overflowed along them. The outline's settings give the band's ends on the
# plan and where its lanes lie:
# - matcher (base): in the matcher's lane bands, first stage against the
#   macro band, so that columns 0 to 3 face the group 0 sample files in the
#   north half. The band ends at the first row that crosses the row probe.
#   It is 20 um of the plan wide, against 52 for the matcher, although the
#   evictor has more registers: at 16 um the plane files' read nets
#   overflowed M2 and M4 where they cross it to the matcher.
# - channel: eight lanes stacked north to south in the tallest span of the
#   band that no register file or its halo covers, so that columns 0 to 3
#   face the north files and 4 to 7 the south ones.
lassign [outline_setting EVICTOR_BAND] evictor_plan_west evictor_plan_east
set evictor_lanes [outline_setting EVICTOR_LANES]
set evictor_side [outline_setting EVICTOR_FIRST_SIDE]
set evictor_height $lane_height
set evictor_top $core_uy
if {$evictor_lanes eq "matcher"} {
  set probe [plan_x [outline_setting EVICTOR_ROW_PROBE]]
  set row_east $core_ux
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= [dbu $probe] && [$box xMax] > [dbu $probe]} {
      set row_east [expr {min($row_east, [microns [$box xMax]])}]
    }
  }
  set evictor_east [expr {min([plan_x $evictor_plan_east], $row_east) - 0.5}]
  set evictor_west [expr {$evictor_east - ([plan_x $evictor_plan_east] - [plan_x $evictor_plan_west])}]
} elseif {$evictor_lanes eq "channel"} {
  set evictor_west [plan_x $evictor_plan_west]
  set evictor_east [plan_x $evictor_plan_east]
  # Spans of y that a register file or its halo covers within the band
  namespace eval :: { source $::env(LAYOUT_SCRIPTS)/settings.tcl }
  set halo_y [setting MACRO_ROWS_HALO_Y]
  set covered {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[microns [$box xMax]] > $evictor_west && [microns [$box xMin]] < $evictor_east} {
      lappend covered [list [expr {[microns [$box yMin]] - $halo_y}] [expr {[microns [$box yMax]] + $halo_y}]]
    }
  }
  set best {0 0}
  set y $core_ly
  foreach span [concat [lsort -real -index 0 $covered] [list [list $core_uy $core_uy]]] {
    lassign $span span_ly span_uy
    if {$span_ly - $y > [lindex $best 1] - [lindex $best 0]} {
      set best [list $y $span_ly]
    }
    set y [expr {max($y, $span_uy)}]
  }
  lassign $best channel_ly channel_uy
  set evictor_top [expr {$core_ly + floor(($channel_uy - $core_ly) / $::slice(row_height) + 1e-6) * $::slice(row_height)}]
  set evictor_height [expr {($evictor_top - $channel_ly) / 8}]
  puts [format "Bit slices: evictor channel from y = %.2f to %.2f um between x = %.2f and %.2f um, lanes %.2f um tall" \
          $channel_ly $channel_uy $evictor_west $evictor_east $evictor_height]
} else {
  utl::error FLW 945 "EVICTOR_LANES is matcher or channel, not $evictor_lanes"
}
set evictor [slice_registers u_evictor gen_column]
set evictor_count 0
set matcher_lane_height $::slice(lane_height)
set ::slice(lane_height) $evictor_height
dict for {column registers} $evictor {
  set lane_top [expr {$evictor_top - $column * $evictor_height}]
  incr evictor_count [place_slice $registers $lane_top $evictor_west $evictor_east $evictor_side $sites_channel 2]
}
set ::slice(lane_height) $matcher_lane_height
close $sites_channel

puts "Bit slices: [dict size $matcher] matcher lanes with $matcher_count registers,\
      [dict size $evictor] evictor lanes with $evictor_count registers, sites in $sites_file"
if {[dict size $matcher] != 8 || [dict size $evictor] != 8} {
  utl::error FLW 941 "expected 8 matcher lanes and 8 evictor column lanes"
}

# Keep cells out of the mouth of the channel between the rows of register
# files, a strip MACRO_CHANNEL_MOUTH um wide from the westmost files' west
# edge, so that the traffic into the channel has the strip's tracks. With
# cells there, global routing overflowed on the horizontal edges at the
# mouth (record Wide outline trial).
set mouth [outline_setting MACRO_CHANNEL_MOUTH]
if {$mouth > 0} {
  set files_west $core_ux
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set files_west [expr {min($files_west, [microns [[$inst getBBox] xMin]])}]
    }
  }
  set channel_ly $core_ly
  set channel_uy $core_uy
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {[microns [$box xMin]] < $files_west + $mouth} {
        if {[microns [$box yMin]] > ($core_ly + $core_uy) / 2} {
          set channel_uy [expr {min($channel_uy, [microns [$box yMin]])}]
        } else {
          set channel_ly [expr {max($channel_ly, [microns [$box yMax]])}]
        }
      }
    }
  }
  set blockage [odb::dbBlockage_create $block [dbu [expr {$files_west - 3.24}]] [dbu $channel_ly] \
                  [dbu [expr {$files_west + $mouth}]] [dbu $channel_uy]]
  $blockage setSoft
  puts [format "Bit slices: channel mouth kept free of cells from x = %.2f to %.2f um, y = %.2f to %.2f um" \
          [expr {$files_west - 3.24}] [expr {$files_west + $mouth}] $channel_ly $channel_uy]
}

# Hold the input registers beside their pins as well
source $::env(LAYOUT_SCRIPTS)/port_register_place.tcl

# Fix the spare cell groups on the sites left free
source $::env(LAYOUT_SCRIPTS)/spare_place.tcl
