# Power grid finish

source $::env(LAYOUT_SCRIPTS)/plan.tcl

# Thin the M5-M8 stacks over the register files to every other M8 strap of
# each net. Every stack lands on M6, the only horizontal layer over the
# files, and a track is lost to the routes across a column wherever one
# landing stands in it. The full grid closed 8% of the M6 tracks there.
# Each file strap then meets a stack of its net every 10.8 um.
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {

    # Group the stacks' vias and their M6 and M7 landings by height
    set rows {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set layers [lmap part [$shape getViaBoxes] { [$part getTechLayer] getName }]
          set stacked [expr {[lsearch -regexp $layers {^V[567]$}] >= 0}]
        } else {
          set x [$shape xCenter]
          set y [$shape yCenter]
          set stacked [expr {[[$shape getTechLayer] getName] in {M6 M7}}]
        }
        if {$stacked && $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          dict lappend rows $y $shape
        }
      }
    }

    # Keep the lowest row and every other one above it
    set index 0
    foreach y [lsort -integer [dict keys $rows]] {
      if {$index % 2 == 1} {
        foreach shape [dict get $rows $y] {
          odb::dbSBox_destroy $shape
        }
        incr removed
      }
      incr index
    }
  }
}
puts "Power grid: $removed rows of M5-M8 stacks removed over the register files"

# Check that each supply net is one piece
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

# Check that nothing landed in the M7 reserve
source $::env(LAYOUT_SCRIPTS)/check_reserve.tcl
