# Power grid clean-up

source $::env(LAYOUT_SCRIPTS)/plan.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m6 [$tech findLayer M6]

# Cut the M6 straps back from the register files, 1 um clear of each, so
# that signals can cross the macro band on M6, and drop the M5-M6 vias that
# fed the cut parts. The turned files of the ladder keep theirs: only M6
# crosses their upright M4 supply pins. The stacks from M5 to M8 over the
# files stay, since they carry the files' supply.
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0"} {
    set box [$inst getBBox]
    set margin [dbu 1.0]
    lappend keep_out [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

proc overlaps {x1 y1 x2 y2 area} {
  lassign $area ax1 ay1 ax2 ay2
  return [expr {$x2 > $ax1 && $x1 < $ax2 && $y2 > $ay1 && $y1 < $ay2}]
}

set cut 0
set removed_vias 0
set dropped 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set cut_parts {}
    set new_pieces {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m6 || [$box getWireShapeType] ne "STRIPE"} {
        continue
      }
      set pieces [list [list [$box xMin] [$box xMax]]]
      foreach area $keep_out {
        if {![overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax] $area]} {
          continue
        }
        lassign $area ax1 ay1 ax2 ay2
        lappend cut_parts [list [expr {max($ax1, [$box xMin])}] [$box yMin] [expr {min($ax2, [$box xMax])}] [$box yMax]]
        set next {}
        foreach piece $pieces {
          lassign $piece lx ux
          if {$lx < $ax1} {
            lappend next [list $lx [expr {min($ux, $ax1)}]]
          }
          if {$ux > $ax2} {
            lappend next [list [expr {max($lx, $ax2)}] $ux]
          }
        }
        set pieces $next
      }
      if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$box xMin] [$box xMax]]} {
        continue
      }
      set y1 [$box yMin]
      set y2 [$box yMax]
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      foreach piece $pieces {
        lassign $piece lx ux
        lappend new_pieces [odb::dbSBox_create $swire $m6 $lx $y1 $ux $y2 $shape]
      }
      incr cut
    }
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "M5" || [[$via getTopLayer] getName] ne "M6"} {
        continue
      }
      lassign [$box getViaXY] x y
      foreach part $cut_parts {
        lassign $part px1 py1 px2 py2
        if {$x >= $px1 && $x <= $px2 && $y >= $py1 && $y <= $py2} {
          odb::dbSBox_destroy $box
          incr removed_vias
          break
        }
      }
    }

    # Drop the pieces left between two files that no M5 strap feeds
    set fed {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lappend fed [$box getViaXY]
      }
    }
    foreach piece $new_pieces {
      set feeds 0
      foreach point $fed {
        lassign $point x y
        if {$x >= [$piece xMin] && $x <= [$piece xMax] && $y >= [$piece yMin] && $y <= [$piece yMax]} {
          set feeds 1
          break
        }
      }
      if {!$feeds} {
        odb::dbSBox_destroy $piece
        incr dropped
      }
    }
  }
}
puts "Power grid: cut $cut M6 straps back from [llength $keep_out] register files,\
      $removed_vias M5-M6 vias and $dropped unfed pieces dropped"

# Check that each supply net is one piece
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

# Check that nothing landed in the M7 reserve
source $::env(LAYOUT_SCRIPTS)/check_reserve.tcl
