# Timing view check on a flipped pin

# Copy the view with l2_valid turned into an input; the check must then stop
# with FLW-1238
set source [open $::env(VIEW_LIB)]
set text [read $source]
close $source
set pattern {(pin\("l2_valid"\)\s*\{\s*direction : )output;}
if {![regsub $pattern $text {\1input;} text]} {
  puts "views_pin_flipped: FAIL, the view has no output pin l2_valid"
  exit 1
}
set copy $::env(CASE_DIR)/views_pin_flipped.lib
set target [open $copy w]
puts -nonewline $target $text
close $target
set ::env(VIEW_LIB) $copy
puts "views_pin_flipped: l2_valid turned into an input"

if {[catch {source $::env(LAYOUT_SCRIPTS)/check_timing_views.tcl} message]} {
  if {[string match *FLW-1238* $message] && "pins" in $faults} {
    puts "views_pin_flipped: PASS, the check failed on the pin direction"
    exit 0
  }
  puts "views_pin_flipped: FAIL, the check stopped for another reason: $message"
  exit 1
}
puts "views_pin_flipped: FAIL, the check passed a flipped pin"
exit 1
