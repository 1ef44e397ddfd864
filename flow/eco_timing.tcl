# Timing at the endpoints of an ECO

source $::env(LAYOUT_SCRIPTS)/eco_corners.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Extract the whole block with the platform's rules. An open or a short on
# any net stops the extraction, which makes it the connectivity check too.
# The timer sees the result only once it is written and read back.
set started [clock seconds]
if {[catch {extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules} message]} {
  utl::error FLW 1472 "the extraction stopped on a fault of the layout, an open or a short: $message"
}
write_spef $::env(OUT_SPEF)
read_spef -corner slow $::env(OUT_SPEF)
read_spef -corner fast $::env(OUT_SPEF)
report_parasitic_annotation
puts "eco_timing: extracted and annotated both corners in [expr {[clock seconds] - $started}] s"

proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 1470 "no instance $name in the database"
  }
  return $inst
}

proc sta_pin {inst_name pin} {
  set pins [get_pins -of_objects [get_cells [[find_instance $inst_name] getName]] -filter "name == $pin"]
  if {[llength $pins] != 1} {
    utl::error FLW 1470 "the timer finds no pin $inst_name/$pin"
  }
  return $pins
}

# Gather the endpoints from the patch: the roots, and the timing endpoints
# that the rewired pins reach
set root_pins {}
set rewired_pins {}
foreach patch_file $::env(PATCH) {
  set channel [open $patch_file]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      root {
        lappend root_pins [sta_pin [lindex $fields 1] [lindex $fields 2]]
      }
      rewire {
        lappend rewired_pins [sta_pin [lindex $fields 1] [lindex $fields 2]]
      }
    }
  }
  close $channel
}
set reached [get_fanout -from $rewired_pins -endpoints_only -flat]
set endpoint_pins [lsort -unique [concat $root_pins [get_pins -quiet $reached]]]
if {[llength $root_pins] == 0 || [llength $endpoint_pins] == 0} {
  utl::error FLW 1471 "the patch $::env(PATCH) gives no root or no endpoint to time"
}
puts "eco_timing: [llength $root_pins] roots and [llength $rewired_pins] rewired pins, [llength $endpoint_pins] endpoints"

# Report the worst slack in ps of the design, at pins, or through pins,
# with the endpoint of the worst path
proc worst {corner check {to {}} {through {}}} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  if {$to eq "" && $through eq ""} {
    return [list [format %.1f [expr {[worst_slack -$delay -scene $corner]}]] design]
  }
  if {$through ne ""} {
    set paths [find_timing_paths -through $through -scene $corner -path_delay $delay]
  } else {
    set paths [find_timing_paths -to $to -scene $corner -path_delay $delay]
  }
  if {[llength $paths] == 0} {
    return [list none none]
  }
  set path [lindex $paths 0]
  return [list [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

# Time the design, the endpoints, and the paths through the driver of each
# changed net that the database holds
set timing {}
foreach {corner check} {slow setup fast hold} {
  lappend timing [list design $check $corner {*}[worst $corner $check]]
  lappend timing [list endpoints $check $corner {*}[worst $corner $check $endpoint_pins]]
}
set new_links {}
set channel [open $::env(CHANGED_NETS)]
while {[gets $channel line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line \t] name kind
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [sta_pin [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      foreach {corner check} {slow setup fast hold} {
        lappend timing [list $name $check $corner {*}[worst $corner $check {} $driver]]
      }
      if {$kind eq "new"} {
        lappend new_links [list $name $driver]
      }
    }
  }
}
close $channel

# Count the slew, capacitance and fanout limits missed anywhere
foreach limit {slew capacitance fanout} {
  lappend timing [list limits $limit all [sta::max_${limit}_violation_count] -]
}

# Write the table
set channel [open $::env(OUT_TIMING) w]
puts $channel "# Worst slack of $::env(IN_DB): scope, check, corner, slack in ps, endpoint; then counts of missed limits"
foreach row $timing {
  puts $channel [join $row \t]
  puts [format "eco_timing: %-22s %-5s %-4s %8s ps  %s" {*}$row]
}
close $channel
