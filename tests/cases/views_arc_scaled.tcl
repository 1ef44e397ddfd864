# Timing view check on a scaled hold arc

# Copy the view with the hold arc of l2_ready cut by a fifth, which would
# hide a hold miss at the level above; the check must then stop with FLW-1238
set source [open $::env(VIEW_LIB)]
set text [read $source]
close $source
set pin_at [string first "pin(\"l2_ready\")" $text]
set group_at [string first "timing_type : hold_rising;" $text $pin_at]
set next_pin [string first "pin(\"" $text [expr {$pin_at + 1}]]
if {$pin_at < 0 || $group_at < 0 || ($next_pin >= 0 && $group_at > $next_pin)} {
  puts "views_arc_scaled: FAIL, the view has no hold arc on l2_ready"
  exit 1
}
set group_end [string first "timing()" $text $group_at]
if {$group_end < 0 || ($next_pin >= 0 && $next_pin < $group_end)} {
  set group_end $next_pin
}
set group [string range $text $group_at [expr {$group_end - 1}]]
set scaled [subst -novariables -nobackslashes [regsub -all {(-?[0-9]+\.[0-9]+|-?[0-9]+)(?=[",])} $group {[expr {\1 * 0.8}]}]]
set text [string replace $text $group_at [expr {$group_end - 1}] $scaled]
set copy $::env(CASE_DIR)/views_arc_scaled.lib
set target [open $copy w]
puts -nonewline $target $text
close $target
set ::env(VIEW_LIB) $copy
puts "views_arc_scaled: hold arc of l2_ready scaled by 0.8"

if {[catch {source $::env(LAYOUT_SCRIPTS)/check_timing_views.tcl} message]} {
  if {[string match *FLW-1238* $message] && "arcs" in $faults} {
    puts "views_arc_scaled: PASS, the check failed on the scaled arc"
    exit 0
  }
  puts "views_arc_scaled: FAIL, the check stopped for another reason: $message"
  exit 1
}
puts "views_arc_scaled: FAIL, the check passed the scaled arc"
exit 1
