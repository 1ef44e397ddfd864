# Layout check on a register file cut off the grid

# Remove every VDD via that lands on the first register file; the check
# must then stop with FLW-1023
read_db $::env(IN_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    break
  }
}
set box [$inst getBBox]
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if {![$wire isVia]} {
      continue
    }
    lassign [$wire getViaXY] x y
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      odb::dbSBox_destroy $wire
      incr removed
    }
  }
}
puts "layout_macro_unfed: removed $removed VDD vias over [$inst getName]"

if {[catch {source $::env(LAYOUT_SCRIPTS)/check_layout.tcl} message]} {
  if {[string match *FLW-1023* $message]} {
    puts "layout_macro_unfed: PASS, the check failed on the unfed register file"
    exit 0
  }
  puts "layout_macro_unfed: FAIL, the check stopped for another reason: $message"
  exit 1
}
puts "layout_macro_unfed: FAIL, the check passed an unfed register file"
exit 1
