# Abstract check on a supply pin below M9

# Copy the abstract with the VDD straps moved down to M8; the check must
# then stop with FLW-1213
read_db $::env(IN_DB)
set source [open $::env(ABSTRACT_LEF)]
set text [read $source]
close $source
set pattern {(  PIN VDD\n(?:[^\n]*\n)*?\s*LAYER )(\S+)( ;)}
if {![regexp -indices $pattern $text whole head layer_at tail]} {
  puts "abstract_supply_layer: FAIL, the abstract has no layer for VDD"
  exit 1
}
set layer [string range $text {*}$layer_at]
set text [string replace $text {*}$layer_at M8]
set copy $::env(CASE_DIR)/abstract_supply_layer.lef
set target [open $copy w]
puts -nonewline $target $text
close $target
set ::env(ABSTRACT_LEF) $copy
puts "abstract_supply_layer: moved VDD from $layer to M8"

if {[catch {source $::env(LAYOUT_SCRIPTS)/check_abstract.tcl} message]} {
  if {[string match *FLW-1213* $message] && "supply" in $faults} {
    puts "abstract_supply_layer: PASS, the check failed on the supply pin layer"
    exit 0
  }
  puts "abstract_supply_layer: FAIL, the check stopped for another reason: $message"
  exit 1
}
puts "abstract_supply_layer: FAIL, the check passed a supply pin on M8"
exit 1
