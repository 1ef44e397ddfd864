# Abstract check on a pin on another layer

# Copy the abstract with the pin of clk moved one layer up, in place; the
# check must then stop with FLW-1213
read_db $::env(IN_DB)
set source [open $::env(ABSTRACT_LEF)]
set text [read $source]
close $source
set pattern {(  PIN clk\n(?:[^\n]*\n)*?\s*LAYER )(\S+)( ;)}
if {![regexp -indices $pattern $text whole head layer_at tail]} {
  puts "abstract_pin_layer: FAIL, the abstract has no layer for clk"
  exit 1
}
set layer [string range $text {*}$layer_at]
set other [expr {$layer eq "M5" ? "M6" : "M5"}]
set text [string replace $text {*}$layer_at $other]
set copy $::env(CASE_DIR)/abstract_pin_layer.lef
set target [open $copy w]
puts -nonewline $target $text
close $target
set ::env(ABSTRACT_LEF) $copy
puts "abstract_pin_layer: moved clk from $layer to $other"

if {[catch {source $::env(LAYOUT_SCRIPTS)/check_abstract.tcl} message]} {
  if {[string match *FLW-1213* $message] && "layers" in $faults} {
    puts "abstract_pin_layer: PASS, the check failed on the pin layer"
    exit 0
  }
  puts "abstract_pin_layer: FAIL, the check stopped for another reason: $message"
  exit 1
}
puts "abstract_pin_layer: FAIL, the check passed a pin on another layer"
exit 1
