# Constraint check

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(IN_DB)
}
set mode [file rootname [file tail $::env(SDC)]]

# Read the constraints and keep what the reader says. A warning here is
# usually a pattern that matches no object, which drops the constraint.
utl::redirectStringBegin
set failed [catch {read_sdc $::env(SDC)} message]
set reader [utl::redirectStringEnd]
if {$failed} {
  puts $reader
  utl::error FLW 1011 "$mode: the constraints stop at an error: $message"
}
set reader_warnings [lsearch -all -inline -regexp [split $reader \n] {(?i)warning|error}]
foreach line $reader_warnings {
  puts "  $mode: $line"
}

# List unconstrained endpoints, ports without delays and unclocked registers
utl::redirectStringBegin
check_setup -verbose
set setup [utl::redirectStringEnd]
set setup_lines [lsearch -all -inline -not -exact [split $setup \n] {}]
set setup_warnings [lsearch -all -inline -regexp $setup_lines {(?i)warning|error}]
foreach line [lrange $setup_lines 0 39] {
  puts "  $mode: $line"
}

puts "Constraint check: $mode, [llength $reader_warnings] warnings from the reader,\
      [llength $setup_warnings] from the setup check"
if {[llength $reader_warnings] > 0} {
  utl::error FLW 1012 "$mode: [llength $reader_warnings] constraints name objects that the netlist lacks or do nothing"
}
if {[llength $setup_warnings] > 0} {
  utl::error FLW 1013 "$mode: the setup check finds unconstrained or unclocked endpoints"
}
