# Layout check on rails cut from the straps

# Remove every VSS via that rises from M2, which leaves the rails and the
# cells on them apart from the straps; the check must then stop with FLW-1025
read_db $::env(IN_DB)
set block [ord::get_db_block]
set m2 [[[ord::get_db] getTech] findLayer M2]
set removed 0
foreach swire [[$block findNet VSS] getSWires] {
  foreach wire [$swire getWires] {
    if {![$wire isVia]} {
      continue
    }
    set via [$wire getBlockVia]
    if {$via eq "NULL"} {
      set via [$wire getTechVia]
    }
    if {[$via getBottomLayer] eq $m2} {
      odb::dbSBox_destroy $wire
      incr removed
    }
  }
}
puts "layout_grid_cut: removed $removed VSS vias from M2"

if {[catch {source $::env(LAYOUT_SCRIPTS)/check_layout.tcl} message]} {
  if {[string match *FLW-1025* $message]} {
    puts "layout_grid_cut: PASS, the check failed on the cut grid"
    exit 0
  }
  puts "layout_grid_cut: FAIL, the check stopped for another reason: $message"
  exit 1
}
puts "layout_grid_cut: FAIL, the check passed a cut grid"
exit 1
