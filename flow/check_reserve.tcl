# M7 reserve check

source $::env(LAYOUT_SCRIPTS)/plan.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m7 [$tech findLayer M7]

# The bands are the M7 obstructions
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $bands] == 0} {
  utl::error FLW 931 "no M7 reserve bands in the layout"
}

# Each M7 shape of the layout as {x1 y1 x2 y2 what}
proc m7_shapes {block m7} {
  set shapes {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          foreach part [$via getBoxes] {
            if {[$part getTechLayer] eq $m7} {
              lassign [$box getViaXY] x y
              lappend shapes [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                                [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}] "[$net getName] via"]
            }
          }
        } elseif {[$box getTechLayer] eq $m7} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "[$net getName] strap"]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] eq $m7} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "pin [$bterm getName]"]
        }
      }
    }
  }
  return $shapes
}

set shapes [m7_shapes $block $m7]
set inside 0
foreach shape $shapes {
  lassign $shape x1 y1 x2 y2 what
  foreach band $bands {
    lassign $band bx1 by1 bx2 by2
    if {$x2 > $bx1 && $x1 < $bx2 && $y2 > $by1 && $y1 < $by2} {
      if {$inside < 10} {
        puts [format "  M7 %s at (%.3f, %.3f) lies in a reserve band" $what \
                [microns $x1] [microns $y1]]
      }
      incr inside
      break
    }
  }
}
puts "M7 reserve: [llength $bands] bands, [llength $shapes] M7 shapes of the block, $inside inside a band"
if {$inside > 0} {
  utl::error FLW 932 "$inside M7 shapes lie in the reserve bands"
}
