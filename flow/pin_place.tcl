# Pin placement

source $::env(LAYOUT_SCRIPTS)/plan.tcl
source $::env(LAYOUT_SCRIPTS)/pin_groups.tcl

lassign [core_box] core_lx core_ly core_ux core_uy
set core_height [expr {$core_uy - $core_ly}]
set middle [expr {($core_ly + $core_uy) / 2}]

# Pins sit on M4 tracks, three tracks apart
set ::pins(layer) M4
set ::pins(track_offset) 0.012
set ::pins(track_pitch) 0.048
set ::pins(pitch) [expr {3 * $::pins(track_pitch)}]
set ::pins(depth) 0.240
set ::pins(width) 0.024
set pin_pitch $::pins(pitch)

# Ports of a bus in bit order, bit 0 first
proc bus_bits {pattern} {
  set bits {}
  foreach port [get_ports $pattern] {
    set name [get_name $port]
    if {[regexp {\[(\d+)\]$} $name -> index]} {
      lappend bits [list $index $name]
    } else {
      lappend bits [list 0 $name]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# Place a group of pins from north to south, centred on a height
proc place_group {names edge centre} {
  set die [[ord::get_db_block] getDieArea]
  set count [llength $names]
  set top [expr {$centre + ($count - 1) * $::pins(pitch) / 2}]
  if {$edge eq "west"} {
    set x [expr {[microns [$die xMin]] + $::pins(depth) / 2}]
  } else {
    set x [expr {[microns [$die xMax]] - $::pins(depth) / 2}]
  }
  set i 0
  foreach name $names {
    set y [expr {$top - $i * $::pins(pitch)}]
    set y [expr {$::pins(track_offset) + round(($y - $::pins(track_offset)) / $::pins(track_pitch)) * $::pins(track_pitch)}]
    place_pin -pin_name $name -layer $::pins(layer) -location [list $x $y] \
      -pin_size [list $::pins(depth) $::pins(width)] -force_to_die_boundary
    incr i
  }
  return $count
}

# West edge: each matcher lane takes its sample's depth and two scan inputs,
# centred on its lane. The middle group holds the clock, the plane, whose
# block term serves every lane, and the control fields and coverage mask,
# which the decoder takes as a whole. A lane group that would overlap the
# middle group moves clear of it (the wide outline's lanes 3 and 4), and
# the groups keep their order from north to south.
set depth_bits [bus_bits dw_depth*]
set scan_in_bits [bus_bits scan_in*]
set north [concat [bus_bits dw_plane_z*] [bus_bits dw_op*] dw_valid dw_ready rst_n scan_en \
             [bus_bits dw_slot*] [bus_bits dw_block*] [bus_bits dw_mask*]]
set south [concat [bus_bits dw_plane_dx*] [bus_bits dw_plane_dy*]]
set west_middle [concat $north clk $south]
set west_middle_centre [expr {$middle - ([llength $south] - [llength $north]) * $pin_pitch / 2}]
set west_groups {}
for {set k 0} {$k < 8} {incr k} {
  set lane_pins [concat [lrange $depth_bits [expr {24 * $k}] [expr {24 * $k + 23}]] \
                   [lrange $scan_in_bits [expr {2 * $k}] [expr {2 * $k + 1}]]]
  set centre [expr {$core_uy - ($k + 0.5) * $core_height / 8}]
  set centre [pin_group_clear [llength $lane_pins] $centre [llength $west_middle] $west_middle_centre $pin_pitch]
  lappend west_groups [list "lane $k" $lane_pins $centre]
}
lappend west_groups [list middle $west_middle $west_middle_centre]

# East edge: atom data and scan outputs spread over the height, handshake
# and status in the middle, the slices next to it moved clear of it
set data_bits [bus_bits l2_data*]
set scan_out_bits [bus_bits scan_out*]
set control [concat l2_valid l2_ready l2_last l2_reply [bus_bits l2_atom*] [bus_bits l2_tile*] \
               st_valid [bus_bits st_slot*] [bus_bits st_code*]]
set east_groups {}
for {set k 0} {$k < 8} {incr k} {
  set slice_pins [concat [lrange $data_bits [expr {32 * $k}] [expr {32 * $k + 31}]] \
                    [lrange $scan_out_bits [expr {2 * $k}] [expr {2 * $k + 1}]]]
  set centre [expr {$core_uy - ($k + 0.5) * $core_height / 8}]
  if {$k == 3} {
    set centre [expr {$centre + [llength $control] * $pin_pitch / 2}]
  } elseif {$k == 4} {
    set centre [expr {$centre - [llength $control] * $pin_pitch / 2}]
  }
  lappend east_groups [list "slice $k" $slice_pins $centre]
}
lappend east_groups [list middle $control $middle]

# Stop before placing if two groups of an edge overlap
set die [[ord::get_db_block] getDieArea]
foreach {edge groups} [list west $west_groups east $east_groups] {
  pin_groups_check $edge [lmap group $groups { list [lindex $group 0] [llength [lindex $group 1]] [lindex $group 2] }] \
    $pin_pitch [microns [$die yMin]] [microns [$die yMax]]
}
set placed 0
foreach group [concat $west_groups] {
  incr placed [place_group [lindex $group 1] west [lindex $group 2]]
}
foreach group $east_groups {
  incr placed [place_group [lindex $group 1] east [lindex $group 2]]
}

# Check that every port is placed
set ports [llength [get_ports *]]
puts "Pin placement: $placed of $ports ports placed on $::pins(layer)"
if {$placed != $ports} {
  utl::error FLW 901 "pin placement missed [expr {$ports - $placed}] ports"
}
