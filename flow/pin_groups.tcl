# Pin groups along an edge: their spans, their clearance from the middle
# group, and the overlap check of the pin script

# Span of a group of count pins centred on a height, as {south north} in
# microns, each pin taking one pin pitch
proc pin_group_span {count centre pitch} {
  set half [expr {$count * $pitch / 2.0}]
  return [list [expr {$centre - $half}] [expr {$centre + $half}]]
}

# Move the centre of a lane group clear of the middle group of the same
# edge, by whole pin pitches, north if the lane group's centre lies north
# of the middle group's and south otherwise, leaving one pin pitch between
# them. A group already clear keeps its centre.
proc pin_group_clear {count centre middle_count middle_centre pitch} {
  lassign [pin_group_span $middle_count $middle_centre $pitch] middle_south middle_north
  lassign [pin_group_span $count $centre $pitch] south north
  if {$south >= $middle_north + $pitch || $north <= $middle_south - $pitch} {
    return $centre
  }
  if {$centre >= $middle_centre} {
    set move [expr {ceil(($middle_north + $pitch - $south) / $pitch - 1e-9) * $pitch}]
    return [expr {$centre + $move}]
  }
  set move [expr {ceil(($north - $middle_south + $pitch) / $pitch - 1e-9) * $pitch}]
  return [expr {$centre - $move}]
}

# Fail when two groups of an edge overlap or leave the die's height. Each
# group is {name count centre}.
proc pin_groups_check {edge groups pitch die_south die_north} {
  set spans {}
  foreach group $groups {
    lassign $group name count centre
    lassign [pin_group_span $count $centre $pitch] south north
    if {$south < $die_south || $north > $die_north} {
      utl::error FLW 902 [format "%s edge: pin group %s spans y %.3f to %.3f um, outside the die" $edge $name $south $north]
    }
    lappend spans [list $name $south $north]
  }
  set spans [lsort -real -index 1 $spans]
  for {set i 1} {$i < [llength $spans]} {incr i} {
    lassign [lindex $spans [expr {$i - 1}]] below_name below_south below_north
    lassign [lindex $spans $i] name south north
    if {$south < $below_north} {
      utl::error FLW 902 [format "%s edge: pin groups %s (y %.3f to %.3f um) and %s (y %.3f to %.3f um) overlap" \
                            $edge $below_name $below_south $below_north $name $south $north]
    }
  }
  return [llength $groups]
}
