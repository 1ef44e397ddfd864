# Timing view check on a view of the other macro

# Copy the view with its cell named as the other outline's macro; the check
# must then stop with FLW-1238
set source [open $::env(VIEW_LIB)]
set text [read $source]
close $source
set other [expr {$::env(VIEW_CELL) eq "tamarack_zc" ? "tamarack_zc_wide" : "tamarack_zc"}]
if {![regsub {(\n\s*cell \(")[^"]+("\))} $text "\\1$other\\2" text]} {
  puts "views_cell_name: FAIL, the view has no cell"
  exit 1
}
set copy $::env(CASE_DIR)/views_cell_name.lib
set target [open $copy w]
puts -nonewline $target $text
close $target
set ::env(VIEW_LIB) $copy
puts "views_cell_name: cell renamed to $other"

if {[catch {source $::env(LAYOUT_SCRIPTS)/check_timing_views.tcl} message]} {
  if {[string match *FLW-1238* $message] && "cell_name" in $faults} {
    puts "views_cell_name: PASS, the check failed on the cell name"
    exit 0
  }
  puts "views_cell_name: FAIL, the check stopped for another reason: $message"
  exit 1
}
puts "views_cell_name: FAIL, the check passed a view of $other"
exit 1
