# Abstract check

if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(IN_DB)
}
source $::env(LAYOUT_SCRIPTS)/plan.tcl
source $::env(LAYOUT_SCRIPTS)/reserve_bands.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
set faults {}

proc fault {kind text} {
  lappend ::faults $kind
  if {[llength $::faults] <= 20} {
    puts "  $kind: $text"
  }
}

# Read the abstract into a library of its own; a reader warning fails it
utl::redirectStringBegin
set failed [catch {read_lef $::env(ABSTRACT_LEF)} message]
set reader [utl::redirectStringEnd]
set reader_faults [lsearch -all -inline -regexp [split $reader \n] {(?i)warning|error}]
if {$failed || [llength $reader_faults] > 0} {
  puts $reader
  utl::error FLW 1211 "the abstract does not read cleanly: [expr {$failed ? $message : [lindex $reader_faults 0]}]"
}
set master ""
foreach lib [[ord::get_db] getLibs] {
  set candidate [$lib findMaster [$block getName]]
  if {$candidate ne "NULL" && [file rootname [file tail $::env(ABSTRACT_LEF)]] eq [$lib getName]} {
    set master $candidate
  }
}
if {$master eq ""} {
  utl::error FLW 1212 "the abstract has no macro [$block getName]"
}

# Compare the outline with the die
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fault outline [format "the macro is %.3f by %.3f um, the die %.3f by %.3f um" \
                   [microns [$master getWidth]] [microns [$master getHeight]] [microns [$die dx]] [microns [$die dy]]]
}

# Count shapes by layer and find those in the M7 bands
set bands [reserve_bands]
set layers {}
set in_bands 0
proc look_at {box what} {
  set layer [[$box getTechLayer] getName]
  dict incr ::layers $layer
  if {$layer ne "M7"} {
    return
  }
  foreach band $::bands {
    lassign $band bx1 bx2
    if {[$box xMax] > $bx1 && [$box xMin] < $bx2} {
      fault band [format "M7 %s at x = %.3f to %.3f um lies in a reserve band" $what \
                    [microns [$box xMin]] [microns [$box xMax]]]
      incr ::in_bands
      return
    }
  }
}
set obstructions 0
foreach box [$master getObstructions] {
  look_at $box obstruction
  incr obstructions
}

# Check that each port has a pin, signals on their interface's edge
set west_ports {dw_* clk rst_n scan_en scan_in*}
set east_ports {l2_* st_* scan_out*}
set sides {west 0 east 0 supply 0}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fault pins "port $name has no pin in the abstract"
    continue
  }
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      look_at $box "pin $name"
      lappend boxes $box
    }
  }
  if {[llength $boxes] == 0} {
    fault pins "pin $name has no shape"
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    dict incr sides supply
    continue
  }
  set side ""
  foreach pattern $west_ports {
    if {[string match $pattern $name]} {
      set side west
    }
  }
  foreach pattern $east_ports {
    if {[string match $pattern $name]} {
      set side east
    }
  }
  if {$side eq ""} {
    fault pins "$name belongs to no interface"
    continue
  }
  foreach box $boxes {
    if {($side eq "west" && [$box xMin] != 0) || ($side eq "east" && [$box xMax] != [$master getWidth])} {
      fault pins [format "pin %s at x = %.3f um is not on the %s edge" $name [microns [$box xMin]] $side]
    }
  }
  dict incr sides $side
}
if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
  fault pins "the abstract has [llength [$master getMTerms]] pins for [llength [$block getBTerms]] ports"
}

# Expect obstructions on every signal layer of the block
foreach layer {M2 M3 M4 M5 M6 M7} {
  if {![dict exists $layers $layer]} {
    fault obstructions "no shape on $layer"
  }
}

puts "Abstract: [$master getName] [format %.3f [microns [$master getWidth]]] x [format %.3f [microns [$master getHeight]]] um,\
      [dict get $sides west] pins on the west edge, [dict get $sides east] on the east edge, [dict get $sides supply] supply pins"
puts "Abstract: $obstructions obstruction shapes, [llength $bands] M7 reserve bands, $in_bands shapes inside a band"
set kinds [lsort -unique $faults]
puts "Abstract check: [llength $faults] faults[expr {[llength $kinds] ? " ($kinds)" : ""}]"
if {[llength $faults] > 0} {
  utl::error FLW 1213 "the abstract breaks the reserve or the pin plan: $kinds"
}
