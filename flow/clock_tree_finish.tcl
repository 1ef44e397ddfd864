# Clock tree finish

source $::env(LAYOUT_SCRIPTS)/plan.tcl
source $::env(LAYOUT_SCRIPTS)/clock_arrival.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set clock_net [[$block findBTerm clk] getNet]
set branch [$block findNet macro_clock]
if {$branch eq "NULL"} {
  utl::error FLW 981 "no macro_clock net: run clock_tree_setup.tcl before the tree"
}
estimate_parasitics -placement

# Report the register tree
set register_mean [register_mean_arrival]
dict for {corner mean} $register_mean {
  puts [format "Clock tree: registers' mean arrival %.1f ps at %s" $mean $corner]
}

# Size up each clock gate that drives its registers directly until the
# slew at their clock pins meets 70 ps at the slow corner. The x1 gates
# reached 123 ps there and 73 ps at the typical corner, over the sign-off's
# 60 ps limit, on the first layout whose gates drove their registers.
set gate_slew 70.0
set resized 0
set held_gates {}
foreach inst [$block getInsts] {
  if {![string match ICGx* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pins {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend clock_pins [get_pins "[[$iterm getInst] getName]/CLK"]
    }
  }
  if {[llength $clock_pins] == 0} {
    continue
  }
  foreach size {ICGx2 ICGx3 ICGx4 ICGx5} {
    set slew [tcl::mathfunc::max {*}[lmap pin $clock_pins { get_property $pin slew_max }]]
    if {$slew <= $gate_slew} {
      break
    }
    replace_cell [$inst getName] ${size}_ASAP7_75t_L
    incr resized
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      lappend held_gates $inst
    }
  }
}

# Legalize the larger gates, those held beside their pins too, and hold
# these again
detailed_placement
foreach inst [lsort -unique $held_gates] {
  $inst setPlacementStatus FIRM
}
estimate_parasitics -placement
puts "Clock tree: $resized sizes up on clock gates that drive their registers directly"

# Hang the register-file clock gates on a branch from the clock pin: a root
# buffer beside the pin drives a buffer at the middle of the gates, which
# drives all twenty
set gates [lmap iterm [$branch getITerms] { $iterm getInst }]
set xs [lmap gate $gates { lindex [$gate getLocation] 0 }]
set ys [lmap gate $gates { lindex [$gate getLocation] 1 }]
set middle_x [microns [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]]
set middle_y [microns [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
lassign [[$block findBTerm clk] getFirstPinLocation] found pin_x pin_y
lassign [core_box] core_lx core_ly core_ux core_uy
set buffer_master [$db findMaster BUFx24_ASAP7_75t_L]

proc place_buffer {master name input output x y} {
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set trunk [odb::dbNet_create $block macro_clock_trunk]
$trunk setSigType CLOCK
place_buffer $buffer_master macro_clock_root $clock_net $trunk [expr {$core_lx + 2.0}] [microns $pin_y]
set spine [odb::dbNet_create $block macro_clock_spine]
$spine setSigType CLOCK
place_buffer $buffer_master macro_clock_middle $trunk $spine [expr {$middle_x - 4.0}] $middle_y
foreach gate $gates {
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $spine
}
odb::dbNet_destroy $branch

# Give each gate a buffer into its register file's 25 fF clock pin. The
# gates' x1 cells took 200 ps and 390 ps of slew into that load, and even
# the largest gate took 90 ps.
set gate_master [$db findMaster ICGx2_ASAP7_75t_L]
set index 0
foreach gate $gates {
  $gate swapMaster $gate_master
  set gated [[$gate findITerm GCLK] getNet]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [get_nets [$gated getName]] \
    -buffer_name macro_clock_drive_$index -net_name macro_clock_driven_$index
  incr index
}
detailed_placement
estimate_parasitics -placement

# Bring the file clocks 40 to 52 ps ahead of the registers' mean at the
# slow corner, which leaves room in the 40 to 60 ps that the plan allows:
# routing added 5 ps to the lead on the first routed layouts. The branch's
# gates and their buffers take 90 ps, so the branch alone leads the
# registers by about 5 ps. Delay the register tree at its root until the
# lead reaches 40 ps, then the branch ahead of its root buffer, in smaller
# steps, while the lead is over 52 ps. The lead shrinks with the delays at
# the fast corner.
set roots {}
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] getName] ne "macro_clock_root"} {
    lappend roots [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
}

# One delay buffer moves the lead by 13 to 25 ps and can step over the
# 12 ps window. Try a delay buffer in other sizes and keep the size that
# brings the lead nearest the middle of the window; sizes under x4 would
# drive the tree's root with too slow an edge.
proc size_delay {delay} {
  set name [get_full_name $delay]
  set best_cell [get_name [get_lib_cells -of_objects $delay]]
  set best_gap [expr {abs([dict get [macro_lead [register_mean_arrival]] slow] - 46.0)}]
  foreach size {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24} {
    replace_cell $name ${size}_ASAP7_75t_L
    estimate_parasitics -placement
    set trial [dict get [macro_lead [register_mean_arrival]] slow]
    if {abs($trial - 46.0) < $best_gap} {
      set best_cell ${size}_ASAP7_75t_L
      set best_gap [expr {abs($trial - 46.0)}]
    }
  }
  replace_cell $name $best_cell
  detailed_placement
  estimate_parasitics -placement
  puts "Clock tree: $name sized to $best_cell"
  return [macro_lead [register_mean_arrival]]
}

set steps 0
set register_delay ""
set lead [macro_lead [register_mean_arrival]]
while {[dict get $lead slow] < 40.0 && $steps < 8} {
  set register_delay [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $roots \
    -buffer_name register_clock_delay -net_name register_clock_delayed]
  detailed_placement
  estimate_parasitics -placement
  set lead [macro_lead [register_mean_arrival]]
  incr steps
}
if {$register_delay ne "" && [dict get $lead slow] > 52.0} {
  set lead [size_delay $register_delay]
}
set branch_delay ""
while {[dict get $lead slow] > 52.0 && $steps < 12} {
  set branch_delay [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins macro_clock_root/A] \
    -buffer_name macro_clock_delay -net_name macro_clock_delayed]
  detailed_placement
  estimate_parasitics -placement
  set lead [macro_lead [register_mean_arrival]]
  incr steps
}
if {$branch_delay ne "" && [dict get $lead slow] < 40.0} {
  set lead [size_delay $branch_delay]
}
if {$register_delay ne "" && [dict get $lead slow] < 40.0} {
  set lead [size_delay $register_delay]
}
dict for {corner value} $lead {
  puts [format "Clock tree: register-file clocks lead the registers by %.1f ps at %s" $value $corner]
}
puts "Clock tree: $steps delay buffers at the roots"
check_macro_lead $lead 40.0 52.0

# Check the registers on port paths against the mean arrival
set port_skew [port_register_skew]
dict for {corner worst} $port_skew {
  puts [format "Clock tree: port registers within %.1f ps of the mean at %s" $worst $corner]
}
check_port_skew $port_skew 30.0

# Read the constraints again, with port budgets from the built tree
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "Clock tree: after repair setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] [worst_slack -min]]

# Check the bit-slice registers once more and free them for routing
source $::env(LAYOUT_SCRIPTS)/bit_slice_release.tcl
