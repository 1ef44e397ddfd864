# Pin placement

source $::env(LAYOUT_SCRIPTS)/plan.tcl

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

# West edge: each matcher lane takes its sample's depth and two scan inputs
set depth_bits [bus_bits dw_depth*]
set scan_in_bits [bus_bits scan_in*]
set placed 0
for {set k 0} {$k < 8} {incr k} {
  set lane_pins [concat [lrange $depth_bits [expr {24 * $k}] [expr {24 * $k + 23}]] \
                   [lrange $scan_in_bits [expr {2 * $k}] [expr {2 * $k + 1}]]]
  set centre [expr {$core_uy - ($k + 0.5) * $core_height / 8}]
  incr placed [place_group $lane_pins west $centre]
}

# West edge middle: clock, the plane, whose block term serves every lane, and
# the control fields and coverage mask, which the decoder takes as a whole
set north [concat [bus_bits dw_plane_z*] [bus_bits dw_op*] dw_valid dw_ready rst_n scan_en \
             [bus_bits dw_slot*] [bus_bits dw_block*] [bus_bits dw_mask*]]
set south [concat [bus_bits dw_plane_dx*] [bus_bits dw_plane_dy*]]
incr placed [place_group [concat $north clk $south] west \
               [expr {$middle - ([llength $south] - [llength $north]) * $pin_pitch / 2}]]

# East edge: atom data and scan outputs spread over the height, handshake and status in the middle
set data_bits [bus_bits l2_data*]
set scan_out_bits [bus_bits scan_out*]
set control [concat l2_valid l2_ready l2_last l2_reply [bus_bits l2_atom*] [bus_bits l2_tile*] \
               st_valid [bus_bits st_slot*] [bus_bits st_code*]]
for {set k 0} {$k < 8} {incr k} {
  set slice_pins [concat [lrange $data_bits [expr {32 * $k}] [expr {32 * $k + 31}]] \
                    [lrange $scan_out_bits [expr {2 * $k}] [expr {2 * $k + 1}]]]
  set centre [expr {$core_uy - ($k + 0.5) * $core_height / 8}]
  if {$k == 3} {
    set centre [expr {$centre + [llength $control] * $pin_pitch / 2}]
  } elseif {$k == 4} {
    set centre [expr {$centre - [llength $control] * $pin_pitch / 2}]
  }
  incr placed [place_group $slice_pins east $centre]
}
incr placed [place_group $control east $middle]

# Check that every port is placed
set ports [llength [get_ports *]]
puts "Pin placement: $placed of $ports ports placed on $::pins(layer)"
if {$placed != $ports} {
  utl::error FLW 901 "pin placement missed [expr {$ports - $placed}] ports"
}
