# Abstract check on a pin off its edge

# Copy the abstract with the pin of l2_valid moved 1 um in from the east
# edge; the check must then stop with FLW-1213
read_db $::env(IN_DB)
set source [open $::env(ABSTRACT_LEF)]
set text [read $source]
close $source
set pattern {(  PIN l2_valid\n(?:[^\n]*\n)*?\s*RECT\s+)([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)}
if {![regexp $pattern $text whole head x1 y1 x2 y2]} {
  puts "abstract_pin_inside: FAIL, the abstract has no shape for l2_valid"
  exit 1
}
set moved "$head[expr {$x1 - 1.0}] $y1 [expr {$x2 - 1.0}] $y2"
set at [string first $whole $text]
set text [string replace $text $at [expr {$at + [string length $whole] - 1}] $moved]
set copy $::env(CASE_DIR)/abstract_pin_inside.lef
set target [open $copy w]
puts -nonewline $target $text
close $target
set ::env(ABSTRACT_LEF) $copy
puts "abstract_pin_inside: moved l2_valid from x = $x1 to [expr {$x1 - 1.0}] um"

if {[catch {source $::env(LAYOUT_SCRIPTS)/check_abstract.tcl} message]} {
  if {[string match *FLW-1213* $message] && "pins" in $faults} {
    puts "abstract_pin_inside: PASS, the check failed on the pin off its edge"
    exit 0
  }
  puts "abstract_pin_inside: FAIL, the check stopped for another reason: $message"
  exit 1
}
puts "abstract_pin_inside: FAIL, the check passed a pin off its edge"
exit 1
