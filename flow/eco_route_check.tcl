# Rule check around the changed nets of a metal-only ECO

# Read the layout from a database or from a DEF
if {[info exists ::env(IN_DB)] && $::env(IN_DB) ne ""} {
  read_db $::env(IN_DB)
} else {
  foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
  }
  read_def $::env(IN_DEF)
}
set block [ord::get_db_block]

# Put in the spliced wiring when the layout does not carry it yet
source [file join [file dirname [info script]] eco_wiring.tcl]
if {[info exists ::env(WIRING)] && $::env(WIRING) ne ""} {
  set wiring [eco_read_wiring $::env(WIRING)]
  dict for {name paths} $wiring {
    eco_put_wiring $block $name $paths
  }
  puts "eco_route_check: put the wiring of [dict size $wiring] nets from $::env(WIRING)"
}
if {[info exists ::env(OUT_DEF)] && $::env(OUT_DEF) ne ""} {
  write_def $::env(OUT_DEF)
}

# Check the box around the changed nets, or the one given, which a check of
# the base layout takes from the ECO's check to compare like with like
if {[info exists ::env(BOX)] && $::env(BOX) ne ""} {
  set box $::env(BOX)
} else {
  set box [eco_changed_box $block $::env(CHANGED) [expr {2 * [$block getDbUnitsPerMicron]}]]
}
puts "eco_route_check: box $box"

set start [clock milliseconds]
set violations [eco_check_box $block $box $::env(OUT_DRC)]
puts "eco_route_check: check took [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]] s"
puts "eco_route_check: $violations violations in the box"
