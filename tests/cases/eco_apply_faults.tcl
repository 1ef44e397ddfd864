# Spliced wiring with faults

# Each bad wiring file is the good one with one change, and must stop the
# apply step with its own message: a wire or via above M6, a changed net
# left out, a count that disagrees, a net that did not change, an unknown
# via, a non-default rule, a net stripped of its wire, and an open left by a
# missing pin access. A
# hold margin above the good wiring's worst new link must stop it too,
# with a hold patch, and so must a base layout claimed to miss fewer slew
# limits.

source $::env(LAYOUT_SCRIPTS)/eco_corners.tcl
set block [ord::get_db_block]
set case_dir $::env(CASE_DIR)/eco_apply_faults
file mkdir $case_dir
set channel [open $::env(SPLICED_DEF)]
set good_text [read $channel]
close $channel
set good_spliced $::env(SPLICED_DEF)
set failures 0
set passes 0

proc judge {name code message} {
  if {[string match *$code* $message]} {
    puts "eco_apply_faults: $name stopped with $code as it must"
    incr ::passes
  } else {
    puts "eco_apply_faults: FAIL, $name gave [expr {$message eq "" ? "no error" : $message}], not $code"
    incr ::failures
  }
}

proc run_apply {name text} {
  file mkdir $::case_dir/$name
  set spliced $::case_dir/$name/spliced.def
  set channel [open $spliced w]
  puts -nonewline $channel $text
  close $channel
  set ::env(SPLICED_DEF) $spliced
  foreach {variable file} {OUT_REPORT apply_report.txt OUT_SPEF eco.spef OUT_TIMING timing.tsv
                           OUT_HOLD_PATCH hold_patch.tsv OUT_DB 5_route.odb} {
    set ::env($variable) $::case_dir/$name/$file
  }
  set message ""
  catch {uplevel #0 [list source $::env(LAYOUT_SCRIPTS)/eco_apply.tcl]} message
  return $message
}

# Split the NETS section into the text before it, one text per net, and the rest
set start [expr {[string first "\nNETS " $good_text] + 1}]
set stop [string first "\nEND NETS" $good_text]
set head [string range $good_text 0 [expr {$start - 1}]]
set tail [string range $good_text $stop end]
set body [string range $good_text [expr {[string first \n $good_text $start] + 1}] $stop]
set nets [lmap piece [regexp -all -inline -indices {(?:^|\n)    - [^\n]*(?:\n(?!    - )[^\n]*)*} $body] {
  string trim [string range $body {*}$piece] \n
}]
proc assemble {nets {count ""}} {
  if {$count eq ""} {
    set count [llength $nets]
  }
  return "${::head}NETS $count ;\n[join $nets \n]$::tail"
}

# Add a path to the first net, before the semicolon that ends it
proc with_path {path} {
  set first [lindex $::nets 0]
  set end [string last ";" $first]
  return [assemble [lreplace $::nets 0 0 "[string range $first 0 [expr {$end - 1}]]\n      NEW $path ;"]]
}

# Run the good file first, which must pass
set message [run_apply good $good_text]
if {$message eq "" && [file exists $case_dir/good/5_route.odb]} {
  puts "eco_apply_faults: the good wiring applied and timed"
  incr passes
} else {
  puts "eco_apply_faults: FAIL, the good wiring gave $message"
  incr failures
}

# Raise the hold margin 1 ps above the worst hold slack of a new link in
# the good run, which must then stop with a hold patch
set worst_hold ""
set channel [open $case_dir/good/timing.tsv]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] scope check corner slack
  if {[string match $::env(ECO_NAME)_* $scope] && $check eq "hold" && [string is double -strict $slack]
      && ($worst_hold eq "" || $slack < $worst_hold)} {
    set worst_hold $slack
  }
}
close $channel
if {$worst_hold eq ""} {
  puts "eco_apply_faults: FAIL, the good run timed no new link for hold"
  incr failures
} else {
  set margin $::env(HOLD_MARGIN_PS)
  set ::env(HOLD_MARGIN_PS) [expr {$worst_hold + 1}]
  judge hold_margin FLW-1466 [run_apply hold_margin $good_text]
  set ::env(HOLD_MARGIN_PS) $margin
  if {![file exists $case_dir/hold_margin/hold_patch.tsv]
      || [llength [lsearch -all [split [read [set channel [open $case_dir/hold_margin/hold_patch.tsv]]] \n] "gate\t*\tHB1xp67\t*"]] == 0} {
    puts "eco_apply_faults: FAIL, the hold miss wrote no hold buffer"
    incr failures
  }
}

# Claim a base layout that missed one slew limit fewer than the good run
set channel [open $::env(BASE_TIMING)]
set base_text [read $channel]
close $channel
set slew_count ""
regexp {\nlimits\tslew\tall\t(-?[0-9]+)\t} $base_text -> slew_count
if {$slew_count eq ""} {
  puts "eco_apply_faults: FAIL, the base timing $::env(BASE_TIMING) has no slew count"
  incr failures
} else {
  set base_timing $::env(BASE_TIMING)
  set ::env(BASE_TIMING) $case_dir/base_fewer_misses.tsv
  set channel [open $::env(BASE_TIMING) w]
  puts -nonewline $channel [regsub {\nlimits\tslew\tall\t-?[0-9]+\t} $base_text "\nlimits\tslew\tall\t[expr {$slew_count - 1}]\t"]
  close $channel
  judge slew_limit FLW-1469 [run_apply slew_limit $good_text]
  set ::env(BASE_TIMING) $base_timing
}

# Run the bad files that stop before any edit
judge wire_on_m7 FLW-1463 [run_apply wire_on_m7 [with_path "M7 ( 20000 150000 ) ( 21000 * )"]]
judge via_to_m7 FLW-1463 [run_apply via_to_m7 [with_path "M6 ( 20000 150000 ) VIA67"]]
judge net_left_out FLW-1464 [run_apply net_left_out [assemble [lrange $nets 0 end-1] [expr {[llength $nets] - 1}]]]
judge count_off FLW-1464 [run_apply count_off [assemble $nets [expr {[llength $nets] + 1}]]]
judge unchanged_net FLW-1463 [run_apply unchanged_net [assemble [linsert $nets 0 [regsub {^    - \S+} [lindex $nets 0] {    - clk}]]]]
judge unknown_via FLW-1463 [run_apply unknown_via [regsub { VIA12\M} $good_text { VIA99}]]
judge nondefault_rule FLW-1463 [run_apply nondefault_rule [assemble [lreplace $nets 0 0 \
  [regsub {\+ USE SIGNAL} [lindex $nets 0] {+ USE SIGNAL + NONDEFAULTRULE CTS_NDR_0}]]]]

# Strip the wire of the first net that has one. Only a net left with its
# driver alone may come without wire.
set index [lsearch -regexp $nets \n]
if {$index < 0} {
  puts "eco_apply_faults: FAIL, no net of the good wiring has a wire to strip"
  incr failures
} else {
  set stripped "[lindex [split [lindex $nets $index] \n] 0] ;"
  judge wire_stripped FLW-1463 [run_apply wire_stripped [assemble [lreplace $nets $index $index $stripped]]]
}

# Take away the last pin access of a new net with two pins, which leaves it open
set open_text ""
set channel [open $::env(CHANGED_NETS)]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name kind added
  if {$kind ne "new" || [llength $added] != 2} {
    continue
  }
  set index [lsearch -exact [lmap net $nets { lindex $net 1 }] $name]
  if {$index < 0} {
    continue
  }
  set lines [split [lindex $nets $index] \n]
  set drop [lindex [lsearch -all -regexp $lines {NEW M1 .*VIA12}] end]
  if {$drop eq ""} {
    continue
  }
  if {[string match "*;" [string trim [lindex $lines $drop]]]} {
    lset lines [expr {$drop - 1}] "[lindex $lines [expr {$drop - 1}]] ;"
  }
  set open_text [assemble [lreplace $nets $index $index [join [lreplace $lines $drop $drop] \n]]]
  puts "eco_apply_faults: net $name loses its line [string trim [lindex $lines $drop]]"
  break
}
close $channel
if {$open_text eq ""} {
  puts "eco_apply_faults: FAIL, no new net of two pins with a pin access to take away"
  incr failures
} else {
  judge open_net FLW-1472 [run_apply open_net $open_text]
}

puts "eco_apply_faults: $passes passed, $failures failed"
if {$failures > 0} {
  puts "eco_apply_faults: FAIL"
  exit 1
}
puts "eco_apply_faults: PASS, the good wiring applied and every bad one stopped the apply step"
exit 0
