# Clock pin power of the registers

foreach name {IN_DB LIBS SPEF ACTIVITY OUT_TSV} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 1303 "account: $name is not set"
  }
}
foreach file [list $::env(IN_DB) $::env(SPEF) $::env(ACTIVITY) {*}$::env(LIBS)] {
  if {![file readable $file]} {
    utl::error FLW 1304 "account: cannot read $file"
  }
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(IN_DB)
read_spef $::env(SPEF)

# Read the workload's pin activity
# Only the array entries are taken from the file. Its closing loop uses
# commands of the power tool that the router lacks.
namespace eval ::so {}
set file [open $::env(ACTIVITY)]
while {[gets $file line] >= 0} {
  if {[string match {set "::so::activity(*} $line]} {
    eval $line
  }
}
close $file
if {[array size ::so::activity] == 0} {
  utl::error FLW 1305 "account: no pin activity in $::env(ACTIVITY)"
}
puts "account: activity of [array size ::so::activity] pins read"

# Hold every register pin but the clock still
# The data, scan and output pins keep their duty, so that the Liberty
# conditions on the clock pin are weighted as in the workload, but get no
# toggles. What is left of the internal power is the cost of the clock edge.
set registers {}
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {![regexp {^(SDF|DFF)} $cell]} {
    continue
  }
  set base [string map {\\ {} / .} [get_full_name $inst]]
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ni {input output}} {
      continue
    }
    set key $base.[get_property $pin lib_pin_name]
    if {![info exists ::so::activity($key)]} {
      utl::error FLW 1306 "account: no activity for $key"
    }
    lassign $::so::activity($key) density duty
    if {[get_property $pin lib_pin_name] ne "CLK"} {
      set density 0
    }
    set_power_activity -pins $pin -activity [expr {$density * 1e-9}] -duty $duty
  }
  lappend registers $inst
}
if {[llength $registers] == 0} {
  utl::error FLW 1307 "account: no registers in $::env(IN_DB)"
}

# Write the internal power of each register
set out [open $::env(OUT_TSV) w]
puts $out [join {instance clock_internal_w clock_activity} \t]
set total 0.0
foreach inst $registers {
  set internal [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]
  set name [string map {\\ {}} [get_full_name $inst]]
  set key [string map {/ .} $name].CLK
  puts $out [join [list $name $internal [lindex $::so::activity($key) 0]] \t]
  set total [expr {$total + $internal}]
}
close $out
puts [format "account: %d registers, clock pin internal power %.4f mW, written to %s" \
  [llength $registers] [expr {$total * 1e3}] $::env(OUT_TSV)]
