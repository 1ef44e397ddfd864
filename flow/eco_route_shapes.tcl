# Shape totals of the signal nets of a layout

# Read the views and the layout
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(IN_DEF)
set block [ord::get_db_block]

# Leave out the changed nets, whose wiring differs on purpose
set skip [dict create]
set fh [open $::env(CHANGED)]
while {[gets $fh line] >= 0} {
  if {$line ne "" && ![string match "#*" $line]} {
    dict set skip [lindex [split $line "\t"] 0] 1
  }
}
close $fh

# Add a shape to the totals of its net and layer, or its net and via
proc add_shape {key xl yl xh yh} {
  upvar totals totals
  if {[dict exists $totals $key]} {
    lassign [dict get $totals $key] count x1 y1 x2 y2 area
    dict set totals $key [list [incr count] [expr {min($x1, $xl)}] [expr {min($y1, $yl)}] \
      [expr {max($x2, $xh)}] [expr {max($y2, $yh)}] [expr {$area + ($xh - $xl) * ($yh - $yl)}]]
  } else {
    dict set totals $key [list 1 $xl $yl $xh $yh [expr {($xh - $xl) * ($yh - $yl)}]]
  }
}

# Sum each net's shapes by layer from its regular or its special wiring
set out [open $::env(OUT_SHAPES) w]
set nets 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $skip $name] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set totals [dict create]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        set key "via [[$shape getTechVia] getName]"
      } else {
        set key [[$shape getTechLayer] getName]
      }
      add_shape $key [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set key "via [[$box getTechVia] getName]"
      } else {
        set key [[$box getTechLayer] getName]
      }
      add_shape $key [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach key [lsort [dict keys $totals]] {
    puts $out "$name\t$key\t[join [dict get $totals $key] "\t"]"
  }
  incr nets
}
close $out
puts "eco_route_shapes: shape totals of $nets nets in $::env(OUT_SHAPES)"
