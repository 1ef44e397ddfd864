# Floorplan and scan check

if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(IN_DB)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set faults {}

proc fault {kind text} {
  lappend ::faults $kind
  puts "  $kind: $text"
}

source $::env(LAYOUT_SCRIPTS)/settings.tcl

# Compare the outline with the settings
set die [$block getDieArea]
set core [$block getCoreArea]
set die_setting [lmap value [setting DIE_AREA] { expr {round($value * $dbu)} }]
set core_setting [lmap value [setting CORE_AREA] { expr {round($value * $dbu)} }]
if {$die_setting ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
  fault utilization "the die is not the DIE_AREA of the settings"
}

# The core snaps to whole sites and rows, so allow it up to one site inside the setting
set site [[lindex [$block getRows] 0] getSite]
set core_placed [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
foreach setting_edge $core_setting placed_edge $core_placed step [list [$site getWidth] [$site getHeight] [$site getWidth] [$site getHeight]] {
  if {abs($setting_edge - $placed_edge) >= $step} {
    fault utilization "the core ($core_placed) is not the CORE_AREA of the settings ($core_setting)"
    break
  }
}

# Hold the die to the outline's height to width (DIE_ASPECT: 3 2 for the
# base, 1.5 tall to 1 wide, and 2 3 for the wide derivative) within one
# row of height or one site of width. The core is left out, because equal
# margins on all sides keep it from the same ratio.
lassign [setting DIE_ASPECT] aspect_height aspect_width
set row_height [$site getHeight]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set ratio_error [expr {abs($aspect_width * [$die dy] - $aspect_height * [$die dx]) / double($aspect_width)}]
set width_error [expr {abs($aspect_width * [$die dy] - $aspect_height * [$die dx]) / double($aspect_height)}]
set aspect [expr {double($aspect_height) / $aspect_width}]
puts [format "Outline: die %.3f by %.3f um, %.4f tall to 1 wide, height %.3f um from %.4f times the width (limit %.3f um), width %.3f um from its share (limit %.3f um)" \
        $die_width $die_height [expr {$die_height / $die_width}] [expr {$ratio_error / $dbu}] $aspect \
        [expr {double($row_height) / $dbu}] [expr {$width_error / $dbu}] [expr {double([$site getWidth]) / $dbu}]]
if {$ratio_error > $row_height && $width_error > [$site getWidth]} {
  fault outline [format "the die is %.3f by %.3f um, %.4f tall to 1 wide, not %.4f" \
                   $die_width $die_height [expr {$die_height / $die_width}] $aspect]
}

# Hold utilization between the 48% of the outline and the placement density
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set density [setting PLACE_DENSITY]
puts [format "Utilization: %.1f%% of %.1f um2 (cells and taps %.1f um2, register files %.1f um2), start 48%%, density %.0f%%" \
        [expr {100 * $utilization}] [expr {$core_area / $dbu / $dbu}] [expr {$cell_area / $dbu / $dbu}] \
        [expr {$macro_area / $dbu / $dbu}] [expr {100 * $density}]]
if {$utilization < 0.48} {
  fault utilization [format "%.1f%% is below the 48%% that the outline was sized for" [expr {100 * $utilization}]]
}
if {$utilization > $density} {
  fault utilization [format "%.1f%% is above PLACE_DENSITY" [expr {100 * $utilization}]]
}

# Keep rows and cells out of the register files' halos
set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]
set macros {}
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    lappend keep_outs [list [$inst getName] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                         [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}

proc in_keep_out {x1 y1 x2 y2} {
  foreach keep_out $::keep_outs {
    lassign $keep_out name kx1 ky1 kx2 ky2
    if {$x1 < $kx2 && $kx1 < $x2 && $y1 < $ky2 && $ky1 < $y2} {
      return $name
    }
  }
  return ""
}

set intruders 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set macro [in_keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$macro ne ""} {
    fault keep-out "row [$row getName] enters the halo of $macro"
    incr intruders
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set macro [in_keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$macro ne ""} {
    if {$intruders < 10} {
      fault keep-out "[$inst getName] lies in the halo of $macro"
    } else {
      lappend ::faults keep-out
    }
    incr intruders
  }
}
puts [format "Keep-outs: %d register files with halos of %.2f um by %.2f um, %d rows or cells inside" \
        [llength $macros] [expr {double($halo_x) / $dbu}] [expr {double($halo_y) / $dbu}] $intruders]

# Check pin sides by interface
set west_ports {dw_* clk rst_n scan_en scan_in*}
set east_ports {l2_* st_* scan_out*}
set counts {west 0 east 0}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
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
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fault pins "$name has no pin"
    continue
  }
  foreach pin $pins {
    set box [$pin getBBox]
    if {($side eq "west" && [$box xMin] != [$die xMin]) || ($side eq "east" && [$box xMax] != [$die xMax])} {
      fault pins "$name is not on the $side edge"
    }
  }
  dict incr counts $side
}
puts "Pin sides: [dict get $counts west] ports on the west edge, [dict get $counts east] on the east edge"

# Find the side of a register file that its signal pins face
proc pin_side {inst} {
  set box [$inst getBBox]
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2.0 - ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$pin yMin] + [$pin yMax]) / 2.0 - ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {abs($x) > abs($y)} {
    return [expr {$x < 0 ? "west" : "east"}]
  }
  return [expr {$y < 0 ? "south" : "north"}]
}

# Check orientation against the arrangement, with the pins facing west in
# columns, rows and stacks, and facing the channel in a ladder
set arrangement [setting MACRO_ARRANGEMENT]
if {$arrangement in {columns rows stacks}} {
  set intended {R0 west}
} elseif {$arrangement eq "ladder"} {
  set intended {R90 south R270 north}
} else {
  utl::error FLW 1031 "MACRO_ARRANGEMENT is columns, ladder, rows or stacks, not $arrangement"
}
set orientations {}
foreach inst $macros {
  set orient [$inst getOrient]
  set side [pin_side $inst]
  dict incr orientations $orient
  if {![dict exists $intended $orient]} {
    fault orientation "[$inst getName] is $orient, which the $arrangement arrangement does not use"
  } elseif {[dict get $intended $orient] ne $side} {
    fault orientation "[$inst getName] has its pins on the $side side, not the [dict get $intended $orient]"
  }
}
if {$arrangement eq "ladder" && [dict exists $orientations R90] && [dict exists $orientations R270] &&
    [dict get $orientations R90] != [dict get $orientations R270]} {
  fault orientation "the ladder's rungs are not pairs of R90 and R270"
}
puts "Macro orientation: $arrangement, [dict size $orientations] orientations ($orientations)"

# Check that every flip-flop is a scan flip-flop
set scan_flops {}
set clock_gates 0
set enables {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[string match SDFH* $name]} {
    lappend scan_flops $inst
  } elseif {[string match ICG* $name]} {
    incr clock_gates
  } else {
    fault scan "[$inst getName] is a $name, not a scan flip-flop"
    continue
  }
  lappend enables [$inst findITerm SE]
}

# Trace a net back through buffers and inverters to a port or another cell's output
proc net_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 200 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [list port [[lindex [$net getBTerms] 0] getName] $inversions port]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set driver_name [[[$driver getInst] getMaster] getName]
    if {[regexp {^(INV|CKINV)} $driver_name]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $driver_name]} {
      return [list pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]" $inversions $driver_name]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list none "" $inversions none]
}

# Check that every test enable comes from scan_en, not inverted
set enable_sources {}
foreach iterm $enables {
  lassign [net_source [$iterm getNet]] kind name inversions
  dict incr enable_sources [expr {$kind eq "port" && $inversions % 2 == 0 ? $name : "$kind $name"}]
}
dict for {source count} $enable_sources {
  if {$source ne "scan_en"} {
    fault scan "$count test enables come from $source, not scan_en"
  }
}

# Check the scan ports of the 16 chains
foreach {pattern direction} {scan_in* INPUT scan_out* OUTPUT} {
  set bits 0
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      incr bits
      if {[$bterm getIoType] ne $direction} {
        fault scan "[$bterm getName] is not an [string tolower $direction]"
      }
    }
  }
  if {$bits != 16} {
    fault scan "[string trimright $pattern *] has $bits bits, not 16"
  }
}
if {[$block findBTerm scan_en] eq "NULL"} {
  fault scan "there is no scan_en port"
}
puts "Scan: [llength $scan_flops] scan flip-flops and $clock_gates clock gates, test enables from\
      [dict keys $enable_sources], 16 scan_in and scan_out bits"

# Count SI pins fed by another scan flip-flop or a scan_in port, apart from
# their D pins. Until the chains are stitched after global placement, each
# SI pin joins its own D net.
set stitched 0
foreach inst $scan_flops {
  set scan_source [net_source [[$inst findITerm SI] getNet]]
  lassign $scan_source kind name inversions master
  if {$scan_source ne [net_source [[$inst findITerm D] getNet]] &&
      (($kind eq "port" && [string match scan_in* $name]) || [string match SDFH* $master])} {
    incr stitched
  }
}
if {$stitched == 0} {
  puts "Scan: chains not yet stitched, no SI pin is fed by a flip-flop or a scan_in port"
} else {
  puts "Scan: $stitched of [llength $scan_flops] SI pins fed by a flip-flop or a scan_in port;\
        chain order and length are not checked here"
}

# Keep signals on M1 to M7 and leave M8 and M9 to power
set top_signal [$tech findLayer M7]
set max_layer [$tech findLayer [setting MAX_ROUTING_LAYER]]
set min_layer [$tech findLayer [setting MIN_ROUTING_LAYER]]
if {$max_layer eq "NULL" || $min_layer eq "NULL"} {
  utl::error FLW 1032 "the routing layers of the settings are not in the technology"
}
if {[$max_layer getRoutingLevel] > [$top_signal getRoutingLevel]} {
  fault layers "MAX_ROUTING_LAYER is [$max_layer getName], above M7"
}
set signal_shapes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top_signal getRoutingLevel]} {
        fault layers "port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > [$top_signal getRoutingLevel]} {
        fault layers "signal net [$net getName] has a shape on [[$box getTechLayer] getName]"
      }
      incr signal_shapes
    }
  }
}
puts "Routing layers: signals on [$min_layer getName] to [$max_layer getName], $signal_shapes signal special shapes"

# Report the verdict
set kinds [lsort -unique $faults]
puts "Floorplan check: [llength $faults] faults[expr {[llength $kinds] ? " ($kinds)" : ""}]"
if {[llength $faults] > 0} {
  utl::error FLW 1033 "the layout misses the floorplan or scan targets: $kinds"
}
