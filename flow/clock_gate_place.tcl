# Clock gate placement

source $::env(LAYOUT_SCRIPTS)/plan.tcl

# Move each clock gate to the middle of the registers that it drives. The
# placer left some gates 70 to 90 um from their registers, drawn there by the
# clock net from the west pin. The gates that an input enables stay beside
# its pin, where the input register placement holds them.
set block [ord::get_db_block]
set moved 0
set longest 0.0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst getPlacementStatus] eq "FIRM"} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      if {[$sink isOutputSignal]} {
        continue
      }
      lassign [$sink getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {round($sum_x / $count - [$box getDX] / 2)}]
  set y [expr {round($sum_y / $count - [$box getDY] / 2)}]
  set longest [expr {max($longest, abs($x - [$box xMin]) + abs($y - [$box yMin]))}]
  $inst setLocation $x $y
  incr moved
}
puts [format "Clock gates: %d moved to the middle of their registers, farthest by %.1f um" \
        $moved [microns $longest]]
