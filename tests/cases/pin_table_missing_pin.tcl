# Pin table on a port without a pin

# Remove the pin of st_code[1]; the table must then stop with FLW-1240 and
# write nothing
read_db $::env(IN_DB)
set block [ord::get_db_block]
foreach bpin [[$block findBTerm {st_code[1]}] getBPins] {
  odb::dbBPin_destroy $bpin
}
set ::env(OUT_RST) $::env(CASE_DIR)/pin_table_missing_pin.rst
file delete $::env(OUT_RST)
puts "pin_table_missing_pin: removed the pin of st_code\[1\]"

if {[catch {source $::env(LAYOUT_SCRIPTS)/report_pins.tcl} message]} {
  if {[string match *FLW-1240* $message] && [lsearch -glob $::faults {*st_code\[1\] has no pin}] >= 0
      && ![file exists $::env(OUT_RST)]} {
    puts "pin_table_missing_pin: PASS, the table stopped on the missing pin"
    exit 0
  }
  puts "pin_table_missing_pin: FAIL, the table stopped for another reason: $message"
  exit 1
}
puts "pin_table_missing_pin: FAIL, the table was written without st_code\[1\]"
exit 1
