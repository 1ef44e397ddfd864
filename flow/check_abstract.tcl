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
if {![info exists ::env(VIEW_CELL)] || $::env(VIEW_CELL) eq ""} {
  utl::error FLW 1215 "VIEW_CELL names no cell for the views"
}
set view_cell $::env(VIEW_CELL)
set master ""
foreach lib [[ord::get_db] getLibs] {
  set candidate [$lib findMaster $view_cell]
  if {$candidate ne "NULL" && [file rootname [file tail $::env(ABSTRACT_LEF)]] eq [$lib getName]} {
    set master $candidate
  }
}
if {$master eq ""} {
  utl::error FLW 1212 "the abstract has no macro $view_cell"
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

# Pin shape as layer and box, counted from the lower left corner of the die
proc shape_key {box x0 y0} {
  return [list [[$box getTechLayer] getName] [expr {[$box xMin] - $x0}] [expr {[$box yMin] - $y0}] \
            [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]]
}

# Check that each port has a pin where the layout has it, signals on their
# interface's edge and supply pins on the M9 straps
set west_ports {dw_* clk rst_n scan_en scan_in*}
set east_ports {l2_* st_* scan_out*}
set supply_layer M9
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

  # Compare layers and shapes with the layout's pin
  set written [lsort [lmap box $boxes {shape_key $box 0 0}]]
  set drawn {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend drawn [shape_key $box [$die xMin] [$die yMin]]
    }
  }
  set drawn [lsort $drawn]
  set written_layers [lsort -unique [lmap key $written {lindex $key 0}]]
  set drawn_layers [lsort -unique [lmap key $drawn {lindex $key 0}]]
  if {$written_layers ne $drawn_layers} {
    fault layers "pin $name is on $written_layers in the abstract and on $drawn_layers in the layout"
  } elseif {$written ne $drawn} {
    fault pins "pin $name differs from the layout's pin in its shapes"
  }

  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach layer $written_layers {
      if {$layer ne $supply_layer} {
        fault supply "supply pin $name has shapes on $layer"
      }
    }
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

# Count the supply connections of the netlist with supply pins. Every cell
# that the netlists keep must tie both of its supply pins to the ports.
set source [open $::env(SUPPLY_NETLIST)]
set text [read $source]
close $source
set supplies {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies [$bterm getName]
  }
}
set kept 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} {
    incr kept
  }
}
if {![regexp "module $view_cell \\((\[^)\]*)\\);" $text whole header]} {
  fault netlist "the netlist with supply pins has no module $view_cell"
  set header ""
}
set header [regsub -all {[\s,]+} $header " "]
set connected {}
foreach supply $supplies {
  if {$supply ni $header || ![regexp "\n\\s*inout $supply;" $text]} {
    fault netlist "the netlist with supply pins has no inout port $supply"
  }
  set count [regexp -all "\\.$supply\\($supply\\)" $text]
  lappend connected "$count on $supply"
  if {$count != $kept} {
    fault netlist "$count cells tie their $supply pin to the port, of $kept cells kept"
  }
}

puts "Abstract: [$master getName] [format %.3f [microns [$master getWidth]]] x [format %.3f [microns [$master getHeight]]] um,\
      [dict get $sides west] pins on the west edge, [dict get $sides east] on the east edge, [dict get $sides supply] supply pins"
puts "Abstract: $obstructions obstruction shapes, [llength $bands] M7 reserve bands, $in_bands shapes inside a band"
puts "Abstract: supply netlist with $kept cells, supply pins tied [join $connected {, }]"
set kinds [lsort -unique $faults]
puts "Abstract check: [llength $faults] faults[expr {[llength $kinds] ? " ($kinds)" : ""}]"
if {[llength $faults] > 0} {
  utl::error FLW 1213 "the abstract or the supply netlist breaks the reserve, the pin plan or the supply: $kinds"
}
