# Placed layout check

if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(IN_DB)
}
set block [ord::get_db_block]
set core [$block getCoreArea]

# Check that each register file is fixed, inside the core and clear of the others
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_faults 0
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "  [$inst getName]: [$inst getPlacementStatus], not fixed"
    incr macro_faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "  [$inst getName]: reaches outside the core"
    incr macro_faults
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "  [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      incr macro_faults
    }
  }
}
puts "Layout check: [llength $macros] register files, $macro_faults faults"
if {[llength $macros] != 10 || $macro_faults > 0} {
  utl::error FLW 1021 "register files are missing, loose, outside the core or overlapping"
}

# Check that every supply pin of every instance is on its supply net
set supply_faults 0
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type || ![$net isSpecial]} {
      if {$supply_faults < 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName]: not on a $type net"
      }
      incr supply_faults
    }
  }
}
puts "Layout check: $supply_pins supply pins, $supply_faults off their supply nets"
if {$supply_faults > 0} {
  utl::error FLW 1022 "$supply_faults supply pins are not on their supply nets"
}

# Check that a grid via lands on every supply pin of every register file
proc supply_vias {net layer} {
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[$via getBottomLayer] eq $layer} {
        lappend vias [$box getBox]
      }
    }
  }
  return $vias
}

set unfed 0
set vias_by_net {}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set landed 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        set key "[$net getName] [$layer getName]"
        if {![dict exists $vias_by_net $key]} {
          dict set vias_by_net $key [supply_vias $net $layer]
        }
        set pin [odb::Rect]
        $pin init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        [$inst getTransform] apply $pin
        foreach via [dict get $vias_by_net $key] {
          if {[$via xMin] < [$pin xMax] && [$pin xMin] < [$via xMax] && [$via yMin] < [$pin yMax] && [$pin yMin] < [$via yMax]} {
            incr landed
          }
        }
      }
    }
    if {$landed == 0} {
      puts "  [$inst getName]/[[$iterm getMTerm] getName]: no grid via on the pin"
      incr unfed
    }
  }
}
puts "Layout check: supply pins of [llength $macros] register files, $unfed without a grid via"
if {$unfed > 0} {
  utl::error FLW 1023 "$unfed supply pins of register files are not fed by the grid"
}

# Check that the placement is legal
if {[catch {check_placement -verbose} message]} {
  utl::error FLW 1024 "the placement is not legal: $message"
}
puts "Layout check: placement legal"

# Check that each supply net is one piece, which also finds cells off the rails
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    utl::error FLW 1025 "$net_name is not one piece: $message"
  }
}
puts "Layout check: VDD and VSS each in one piece"
