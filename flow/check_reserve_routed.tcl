# M7 reserve check of the routed layout

if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(IN_DB)
}
source $::env(LAYOUT_SCRIPTS)/reserve_bands.tcl

# Check supply straps, supply vias and pins as on the placed layout
source $::env(LAYOUT_SCRIPTS)/check_reserve.tcl

set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]
set die [$block getDieArea]
set faults 0

# Compare the router's M7 obstructions with the rule
set rule [reserve_bands]
set placed {}
foreach band $bands {
  lassign $band x1 y1 x2 y2
  lappend placed [list $x1 $x2]
  if {$y1 > [$die yMin] || $y2 < [$die yMax]} {
    puts [format "  M7 obstruction at x = %.3f um does not run the full height" [microns $x1]]
    incr faults
  }
}
set placed [lsort -integer -index 0 $placed]
if {$placed ne $rule} {
  foreach band $rule {
    if {$band ni $placed} {
      lassign $band x1 x2
      puts [format "  band %.3f to %.3f um has no matching M7 obstruction" [microns $x1] [microns $x2]]
      incr faults
    }
  }
  foreach band $placed {
    if {$band ni $rule} {
      lassign $band x1 x2
      puts [format "  M7 obstruction %.3f to %.3f um is no band of the rule" [microns $x1] [microns $x2]]
      incr faults
    }
  }
}
puts "M7 reserve rule: [llength $rule] bands of 32 tracks every 96, [llength $placed] M7 obstructions"

# Report a shape that overlaps a band
set inside 0
proc in_band {x1 x2 what} {
  foreach band $::rule {
    lassign $band bx1 bx2
    if {$x2 > $bx1 && $x1 < $bx2} {
      if {$::inside < 10} {
        puts [format "  M7 %s at x = %.3f to %.3f um lies in a reserve band" $what [microns $x1] [microns $x2]]
      }
      incr ::inside
      return
    }
  }
}

# Check the signal wires and their vias on M7
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set wire_shapes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $m7} {
          incr wire_shapes
          in_band [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}] "via of [$net getName]"
        }
      }
    } elseif {[$shape getTechLayer] eq $m7} {
      incr wire_shapes
      in_band [$shape xMin] [$shape xMax] "wire of [$net getName]"
    }
  }
}

# Check cells and macros whose masters draw on M7, by their outlines
set masters_on_m7 {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $masters_on_m7 $name]} {
    set on_m7 0
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] eq $m7} {
        set on_m7 1
      }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq $m7} {
            set on_m7 1
          }
        }
      }
    }
    dict set masters_on_m7 $name $on_m7
  }
  if {[dict get $masters_on_m7 $name]} {
    set box [$inst getBBox]
    in_band [$box xMin] [$box xMax] "instance [$inst getName] ($name)"
  }
}
set m7_masters [llength [lsearch -all [dict values $masters_on_m7] 1]]

puts "M7 reserve (routed): $wire_shapes M7 wire and via shapes of signal nets,\
      $m7_masters masters with M7 geometry, $inside inside a band"
if {$faults > 0 || $inside > 0} {
  utl::error FLW 1201 "the routed layout breaks the M7 reserve: $faults obstruction faults, $inside shapes in the bands"
}
