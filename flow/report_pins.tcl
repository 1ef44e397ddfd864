# Pin and reserve tables

if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(IN_DB)
}
source $::env(LAYOUT_SCRIPTS)/plan.tcl
source $::env(LAYOUT_SCRIPTS)/reserve_bands.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "  $text"
}

# Simple RST table from a header row and data rows
proc rst_table {header rows} {
  set widths [lmap cell $header { string length $cell }]
  foreach row $rows {
    set i 0
    foreach cell $row {
      lset widths $i [expr {max([lindex $widths $i], [string length $cell])}]
      incr i
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] " "]
  set lines [list $rule]
  foreach row [concat [list $header] $rows] {
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend lines [string trimright [join $cells " "]]
    if {[llength $lines] == 2} {
      lappend lines $rule
    }
  }
  lappend lines $rule
  return [join $lines \n]
}

# Microns to three places
proc um {dbu} {
  return [format %.3f [microns $dbu]]
}

# Sort the signal ports into interfaces, first match wins
set interfaces {
  {depth write} {dw_*}
  {L2 atoms}    {l2_*}
  {status}      {st_*}
  {clock}       {clk}
  {reset}       {rst_n}
  {scan}        {scan_*}
}

# Find each signal pin's edge and its centre along that edge
set bus_interface {}
set edge_positions {}
set pin_shapes {}
set on_track 0
set signal_count 0
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies $bterm
    continue
  }
  incr signal_count
  set interface ""
  foreach {label pattern} $interfaces {
    if {$interface eq "" && [string match $pattern $name]} {
      set interface $label
    }
  }
  if {$interface eq ""} {
    fault "port $name belongs to no interface"
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] == 0} {
    fault "port $name has no pin"
    continue
  }
  set bus $name
  set index ""
  regexp {^(.*)\[(\d+)\]$} $name -> bus index
  foreach box $boxes {
    if {[$box xMin] == [$die xMin]} {
      set edge west
      set along [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]
    } elseif {[$box xMax] == [$die xMax]} {
      set edge east
      set along [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]
    } elseif {[$box yMin] == [$die yMin]} {
      set edge south
      set along [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]
    } elseif {[$box yMax] == [$die yMax]} {
      set edge north
      set along [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]
    } else {
      fault [format "pin %s at (%s, %s) um lies on no edge" $name [um [$box xMin]] [um [$box yMin]]]
      continue
    }
    dict set bus_interface $bus $interface
    dict set bus_direction $bus [string tolower [$bterm getIoType]]
    dict lappend bus_edges $bus $edge
    dict lappend bus_layers $bus [[$box getTechLayer] getName]
    dict lappend bus_positions $bus $along
    dict lappend bus_indices $bus $index
    dict lappend edge_positions $edge $along
    dict incr pin_shapes [format "%s by %s um on %s" [um [$box dx]] [um [$box dy]] [[$box getTechLayer] getName]]
    set grid [$block findTrackGrid [$box getTechLayer]]
    if {$grid ne "NULL"} {
      set lines [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
      set centre [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
      if {$centre in $lines} {
        incr on_track
      }
    }
  }
}

# Stop on any port that the tables would leave out
if {[llength $faults] > 0} {
  utl::error FLW 1240 "[llength $faults] ports have no pin on an edge or no interface, first: [lindex $faults 0]"
}
if {[dict size $bus_interface] == 0} {
  utl::error FLW 1241 "the layout has no signal pins"
}

# Take the closest spacing of neighbouring pins on each edge as its pitch
set edge_pitch {}
dict for {edge positions} $edge_positions {
  set positions [lsort -integer -unique $positions]
  set closest 0
  foreach low [lrange $positions 0 end-1] high [lrange $positions 1 end] {
    if {$closest == 0 || $high - $low < $closest} {
      set closest [expr {$high - $low}]
    }
  }
  dict set edge_pitch $edge $closest
}

# Split each bus into groups of pins no more than one and a half edge
# pitches apart, and read the pitch inside the groups
set rows {}
dict for {bus interface} $bus_interface {
  set edges [lsort -unique [dict get $bus_edges $bus]]
  set layers [lsort -unique [dict get $bus_layers $bus]]
  set positions [lsort -integer [dict get $bus_positions $bus]]
  set indices [lsearch -all -inline -not -exact [dict get $bus_indices $bus] ""]
  set ports $bus
  if {[llength $indices] > 0} {
    set indices [lsort -integer $indices]
    set ports "$bus\[[lindex $indices end]:[lindex $indices 0]\]"
  }
  set limit [expr {1.5 * [dict get $edge_pitch [lindex $edges 0]]}]
  set groups 1
  set spacings {}
  foreach low [lrange $positions 0 end-1] high [lrange $positions 1 end] {
    if {$high - $low > $limit} {
      incr groups
    } else {
      lappend spacings [expr {$high - $low}]
    }
  }
  set spacings [lsort -integer -unique $spacings]
  if {[llength $spacings] == 0} {
    set pitch --
  } elseif {[llength $spacings] == 1} {
    set pitch [um [lindex $spacings 0]]
  } else {
    set pitch "[um [lindex $spacings 0]] to [um [lindex $spacings end]]"
  }
  set order [lsearch -exact [dict keys $interfaces] $interface]
  lappend rows [list $order [lindex $positions end] [list $interface "``$ports``" \
    [dict get $bus_direction $bus] [join $edges ", "] [join $layers ", "] \
    [um [lindex $positions 0]] [um [lindex $positions end]] $pitch $groups]]
}
set rows [lsort -integer -decreasing -index 1 $rows]
set rows [lmap row [lsort -integer -index 0 $rows] { lindex $row 2 }]
set position {{y from} {y to}}
if {[llength [lsearch -all -inline -regexp [dict keys $edge_positions] {north|south}]] > 0} {
  set position {from to}
}
set pin_table [rst_table [list Interface Ports Direction Edge Layer {*}$position Pitch Groups] $rows]
puts "Pin table: $signal_count signal ports in [llength $rows] buses, edge pitch\
      [join [lmap {edge pitch} $edge_pitch { format "%s um on the %s edge" [um $pitch] $edge }] ", "]"

# Give the outline, the pin shapes and the track grids that the pins and
# bands sit on, from the die's lower left corner
set core [$block getCoreArea]
set tech [[ord::get_db] getTech]
set outline_rows [list \
  [list die [format "%s by %s um, lower left corner at (%s, %s)" [um [$die dx]] [um [$die dy]] \
               [um [$die xMin]] [um [$die yMin]]]] \
  [list core [format "(%s, %s) to (%s, %s), %s by %s um" [um [expr {[$core xMin] - [$die xMin]}]] \
                [um [expr {[$core yMin] - [$die yMin]}]] [um [expr {[$core xMax] - [$die xMin]}]] \
                [um [expr {[$core yMax] - [$die yMin]}]] [um [$core dx]] [um [$core dy]]]]]
dict for {shape count} $pin_shapes {
  lappend outline_rows [list "signal pins" "$count of $shape"]
}
lappend outline_rows [list "on tracks" "$on_track pin centres on a track of their layer"]
foreach {name axis} {M4 y M7 x} {
  set grid [$block findTrackGrid [$tech findLayer $name]]
  if {$grid eq "NULL"} {
    utl::error FLW 1244 "the layout has no $name track grid"
  }
  set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set low [expr {$axis eq "x" ? [$die xMin] : [$die yMin]}]
  set high [expr {$axis eq "x" ? [$die xMax] : [$die yMax]}]
  set mirror [expr {$axis eq "x" ? "MY" : "MX"}]
  lappend outline_rows [list "$name tracks" [format "%s from %s um, pitch %s um" $axis \
                                              [um [expr {[lindex $lines 0] - $low}]] \
                                              [um [expr {[lindex $lines 1] - [lindex $lines 0]}]]]]
  lappend outline_rows [list "$name tracks, $mirror" [format "%s from %s um" $axis \
                                                       [um [expr {$high - [lindex $lines end]}]]]]
}
set outline_table [rst_table {Item Value} $outline_rows]

# Measure the supply straps of each supply port
set strap_rows {}
foreach bterm $supplies {
  set name [$bterm getName]
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box dx] < [$box dy]} {
        dict lappend straps "$layer vertical" [list [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}] [$box dx] \
                                                 [expr {[$box yMin] - [$die yMin]}] [expr {[$box yMax] - [$die yMin]}]]
      } else {
        dict lappend straps "$layer horizontal" [list [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}] [$box dy] \
                                                   [expr {[$box xMin] - [$die xMin]}] [expr {[$box xMax] - [$die xMin]}]]
      }
    }
  }
  if {[dict size $straps] == 0} {
    utl::error FLW 1242 "supply port $name has no pin"
  }
  dict for {key shapes} $straps {
    lassign $key layer direction
    set shapes [lsort -integer -index 0 $shapes]
    set centres [lmap shape $shapes { lindex $shape 0 }]
    set widths [lsort -unique [lmap shape $shapes { um [lindex $shape 1] }]]
    set spacings {}
    foreach low [lrange $centres 0 end-1] high [lrange $centres 1 end] {
      lappend spacings [um [expr {$high - $low}]]
    }
    set pitch --
    if {[llength $spacings] > 0} {
      set pitch [join [lsort -unique $spacings] ", "]
    }
    set from [um [tcl::mathfunc::min {*}[lmap shape $shapes { lindex $shape 2 }]]]
    set to [um [tcl::mathfunc::max {*}[lmap shape $shapes { lindex $shape 3 }]]]
    lappend strap_rows [list "``$name``" $layer $direction [llength $shapes] [join $widths ", "] $pitch \
                          [um [lindex $centres 0]] [um [lindex $centres end]] "$from to $to"]
  }
}
set supply_table [rst_table {Port Layer Direction Straps Width Pitch {First centre} {Last centre} Length} $strap_rows]
puts "Pin table: [llength $strap_rows] supply strap sets on [llength $supplies] supply ports"

# List the M7 reserve bands with the tracks inside each
set m7 [[[ord::get_db] getTech] findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set band_rows {}
set number 0
foreach band [reserve_bands] {
  lassign $band x1 x2
  set inside 0
  foreach x $tracks {
    if {$x > $x1 && $x < $x2} {
      incr inside
    }
  }
  lappend band_rows [list $number [um [expr {$x1 - [$die xMin]}]] [um [expr {$x2 - [$die xMin]}]] \
                       [um [expr {$x2 - $x1}]] $inside]
  incr number
}
if {[llength $band_rows] == 0} {
  utl::error FLW 1243 "the reserve rule gives no M7 band on this layout"
}
set band_table [rst_table {Band {x from} {x to} Width Tracks} $band_rows]
puts "Pin table: [llength $band_rows] M7 reserve bands"

# Write the tables
set out [open $::env(OUT_RST) w]
puts $out ".. Generated by flow/report_pins.tcl (make pin-table) from [file tail $::env(IN_DB)].\n"
puts $out ".. Outline: positions in um from the die's lower left corner.\n"
puts $out "$outline_table\n"
puts $out ".. Signal pins: centres in um from the die's lower left corner, along the edge.\n"
puts $out "$pin_table\n"
puts $out ".. Supply pins: dimensions in um, centres from the die's lower left corner.\n"
puts $out "$supply_table\n"
puts $out ".. M7 reserve bands: x in um from the die's west edge, over the whole height.\n"
puts $out $band_table
close $out
puts "Pin table: written to $::env(OUT_RST)"
