# Pin table on a pin off the edge

# Move the pin of dw_valid 2 um in from the west edge; the table must then
# stop with FLW-1240 and write nothing
read_db $::env(IN_DB)
set block [ord::get_db_block]
set pin [lindex [[$block findBTerm dw_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
set shift [expr {2 * [$block getDbUnitsPerMicron]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {$x1 + $shift}] $y1 [expr {$x2 + $shift}] $y2
set ::env(OUT_RST) $::env(CASE_DIR)/pin_table_inner_pin.rst
file delete $::env(OUT_RST)
puts "pin_table_inner_pin: moved dw_valid 2 um in from the west edge"

if {[catch {source $::env(LAYOUT_SCRIPTS)/report_pins.tcl} message]} {
  if {[string match *FLW-1240* $message] && [lsearch -glob $::faults "pin dw_valid *lies on no edge"] >= 0
      && ![file exists $::env(OUT_RST)]} {
    puts "pin_table_inner_pin: PASS, the table stopped on the pin off the edge"
    exit 0
  }
  puts "pin_table_inner_pin: FAIL, the table stopped for another reason: $message"
  exit 1
}
puts "pin_table_inner_pin: FAIL, the table was written with dw_valid off the edge"
exit 1
