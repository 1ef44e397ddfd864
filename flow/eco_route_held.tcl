# Held-net route of a metal-only ECO

# Read the views and the scratch layout. The session starts from DEF, not
# from the routed database, on which the router has crashed in this use.
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(IN_DEF)
set block [ord::get_db_block]
set report [open $::env(OUT_REPORT) w]

proc note {text} {
  puts "eco_route_held: $text"
  puts $::report $text
}

# Count the nets to route and the held ones
set routed_nets {}
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    incr held
  } else {
    lappend routed_nets [$net getName]
  }
}
note "nets to route: [llength $routed_nets], held nets: $held"
if {[llength $routed_nets] == 0} {
  utl::error FLW 1401 "eco_route_held: no net to route in $::env(IN_DEF)"
}

# Route below M7, so that M7 to M9 and their vias stay as they are
set_routing_layers -signal M2-M6
set start [clock milliseconds]
global_route -allow_congestion -verbose
set global_ms [expr {[clock milliseconds] - $start}]
note "global route: [format %.1f [expr {$global_ms / 1000.0}]] s"

set start [clock milliseconds]
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $::env(OUT_DRC) \
  -droute_end_iter 64 -verbose 1
set detailed_ms [expr {[clock milliseconds] - $start}]
note "detailed route: [format %.1f [expr {$detailed_ms / 1000.0}]] s"

# Count the violations that the router left between a routed net and a net.
# The blockages that stand in for the held clock nets' rule overlap held
# wiring, and the old wire of a touched net too where the base layout
# already ran it closer than the rule, which the router reports but cannot
# have made. The splice step checks the rule's spacing on new wire itself.
if {![file exists $::env(OUT_DRC)]} {
  utl::error FLW 1402 "eco_route_held: the router wrote no violation report $::env(OUT_DRC)"
}
set routed_set [dict create]
foreach name $routed_nets {
  dict set routed_set $name 1
}
set violations 0
set held_only 0
set fh [open $::env(OUT_DRC)]
set lines 0
set kind ""
while {[gets $fh line] >= 0} {
  set line [string trim $line]
  if {$line ne ""} {
    incr lines
  }
  if {[string match "violation type:*" $line]} {
    set kind $line
  } elseif {[string match "srcs:*" $line]} {
    if {$kind eq ""} {
      utl::error FLW 1403 "eco_route_held: sources without a violation type in $::env(OUT_DRC)"
    }
    set ours 0
    set blockage 0
    foreach source [lrange $line 1 end] {
      if {[string match "net:*" $source] && [dict exists $routed_set [string range $source 4 end]]} {
        set ours 1
      }
      if {[string match "obstruction:*" $source]} {
        set blockage 1
      }
    }
    if {$blockage && [llength [lrange $line 1 end]] == 2} {
      set ours 0
    }
    if {$ours} {
      incr violations
    } else {
      incr held_only
    }
    set kind ""
  }
}
close $fh
if {$lines > 0 && $violations + $held_only == 0} {
  utl::error FLW 1403 "eco_route_held: $::env(OUT_DRC) has lines but none in the known form"
}
note "violations against the blockages or between held wiring alone: $held_only"
note "violations left: $violations"

write_def $::env(OUT_DEF)
close $report
