# ECO layout picture

foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(IN_DEF)

# Take the wires off every signal net but the ECO's own in this session,
# and hide the clock tree, so that the picture shows the register files and
# the ECO's nets alone: its new nets, and for a metal-only ECO every net
# that its list of changed nets names
set prefix $::env(ECO_NAME)
set changed [dict create]
if {[info exists ::env(CHANGED_NETS)] && $::env(CHANGED_NETS) ne ""} {
  set channel [open $::env(CHANGED_NETS)]
  while {[gets $channel line] >= 0} {
    if {$line ne "" && [string index $line 0] ne "#"} {
      dict set changed [string map {\\ ""} [lindex [split $line \t] 0]] 1
    }
  }
  close $channel
}
set shown 0
set area {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  if {[string match ${prefix}_* [$net getName]] || [dict exists $changed [string map {\\ ""} [$net getName]]]} {
    incr shown
    set box [$net getTermBBox]
    if {[$box xMax] > [$box xMin] || [$box yMax] > [$box yMin]} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      if {$area eq ""} {
        set area [list $x0 $y0 $x1 $y1]
      } else {
        set area [list [expr {min([lindex $area 0], $x0)}] [expr {min([lindex $area 1], $y0)}] \
                    [expr {max([lindex $area 2], $x1)}] [expr {max([lindex $area 3], $y1)}]]
      }
    }
    continue
  }
  odb::dbWire_destroy [$net getWire]
}
puts "ECO picture: $shown nets shown"
if {$shown == 0} {
  utl::error FLW 1310 "ECO picture: no routed net named ${prefix}_* or listed as changed"
}
set options {}
foreach control {Nets/Clock Nets/Power Nets/Ground Layers/M8 Layers/M9 "Instances/Physical/Fill cell"} {
  lappend options -display_option [list $control false]
}
save_image -width 400 {*}$options $::env(OUT_PNG)
puts "Saved picture $::env(OUT_PNG)"

# Save a second picture of the pins of the ECO's nets, 5 um around them
if {[info exists ::env(OUT_ZOOM_PNG)] && $::env(OUT_ZOOM_PNG) ne ""} {
  if {$area eq ""} {
    utl::error FLW 1311 "ECO picture: the shown nets have no pins to frame"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $area x0 y0 x1 y1
  set frame [list [expr {double($x0) / $dbu - 5}] [expr {double($y0) / $dbu - 5}] \
               [expr {double($x1) / $dbu + 5}] [expr {double($y1) / $dbu + 5}]]
  save_image -area $frame -width 600 {*}$options $::env(OUT_ZOOM_PNG)
  puts "Saved picture $::env(OUT_ZOOM_PNG) of ($frame) um"
}
