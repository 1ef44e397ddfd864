# Abstract check on an obstruction in a band

# Copy the abstract with one more M7 obstruction in the third band; the
# check must then stop with FLW-1213
read_db $::env(IN_DB)
set source [open $::env(ABSTRACT_LEF)]
set text [read $source]
close $source
set at [string first "\n  OBS\n" $text]
if {$at < 0} {
  puts "abstract_band_obstruction: FAIL, the abstract has no OBS section to copy into"
  exit 1
}
set text [string replace $text $at [expr {$at + 7}] "\n  OBS\n    LAYER M7 ;\n      RECT 13.000 80.000 13.500 90.000 ;\n"]
set copy $::env(CASE_DIR)/abstract_band_obstruction.lef
set target [open $copy w]
puts -nonewline $target $text
close $target
set ::env(ABSTRACT_LEF) $copy
puts "abstract_band_obstruction: added an M7 obstruction at x = 13.0 um"

if {[catch {source $::env(LAYOUT_SCRIPTS)/check_abstract.tcl} message]} {
  if {[string match *FLW-1213* $message] && "band" in $faults} {
    puts "abstract_band_obstruction: PASS, the check failed on the obstruction in the band"
    exit 0
  }
  puts "abstract_band_obstruction: FAIL, the check stopped for another reason: $message"
  exit 1
}
puts "abstract_band_obstruction: FAIL, the check passed an obstruction in a band"
exit 1
