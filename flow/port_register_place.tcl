# Input register placement

# Put every register, clock gate or register file input that an input port
# reaches through logic alone on a free site beside the pin, and hold it
# there like the bit slices. Left to the placer, the decoder's mask,
# operation and slot registers sat up to 116 um from their pins, and the
# clock gates that l2_ready enables up to 159 um, so that hold rested on an
# estimate of long unregistered input wires. Only the ports listed in
# INPUT_REACH_EXCEPTIONS are left free.
set block [ord::get_db_block]
set exceptions [lmap entry $::env(INPUT_REACH_EXCEPTIONS) { lindex [split $entry :] 0 }]

proc input_registers {net} {
  set registers {}
  set visited {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        dict set registers [$inst getName] $inst
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [dict values $registers]
}

# Place a register in the pin's row, or in the nearest row beside it with a
# free site near the edge
proc place_input_register {inst x y sites_channel} {
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    if {[place_register $inst $x [expr {$y + $step * $::slice(row_height)}] $sites_channel 0]} {
      return
    }
  }
  utl::error FLW 972 [format "no free site beside (%.3f, %.3f) for %s" $x $y [$inst getName]]
}

set sites_file $::env(RESULTS_DIR)/port_register_sites.tsv
set sites_channel [open $sites_file w]
set west_x [snap [expr {$core_lx + 0.5}] $::slice(site_width)]
set east_x [snap [expr {$core_ux - 2.0}] $::slice(site_width)]
set held 0
set inputs 0
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  if {[$bterm getNet] eq "NULL" || $name in $exceptions} {
    continue
  }
  incr inputs
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set x [expr {[microns $pin_x] < ($core_lx + $core_ux) / 2 ? $west_x : $east_x}]
  set y [expr {$core_ly + floor(([microns $pin_y] - $core_ly) / $::slice(row_height)) * $::slice(row_height)}]
  foreach inst [input_registers [$bterm getNet]] {
    if {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM" || [[$inst getMaster] isBlock]} {
      continue
    }
    place_input_register $inst $x $y $sites_channel
    incr held
  }
}
close $sites_channel
puts "Input registers: $held registers and clock gates of $inputs inputs held beside their pins, sites in $sites_file"
