# ECO on the routed database

# Read both corners, the routed database and the sign-off's parasitics
source $::env(LAYOUT_SCRIPTS)/eco_corners.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)
set eco $::env(ECO_NAME)
set report [open $::env(OUT_REPORT) w]

# Print and keep a line of the report
proc note {text} {
  puts "ECO: $text"
  puts $::report $text
}

# Find an instance by its netlist name, whose brackets the database may escape
proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 1301 "ECO: no instance $name in the database"
  }
  return $inst
}

# Report the worst setup or hold slack in ps at the given pins, or of the design
proc eco_slack {corner kind {pins {}}} {
  if {$pins eq "design"} {
    return [format %.1f [worst_slack [expr {$kind eq "setup" ? "-max" : "-min"}] -scene $corner]]
  }
  if {[llength $pins] == 0} {
    return "none"
  }
  set paths [find_timing_paths -to $pins -scene $corner -path_delay [expr {$kind eq "setup" ? "max" : "min"}]]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# Read the table of new cones; a timing or electrical ECO has none
set roots {}
set cells {}
if {[info exists ::env(CONES)] && $::env(CONES) ne ""} {
  set table [open $::env(CONES)]
  while {[gets $table line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line \t]
    switch [lindex $fields 0] {
      root {
        lappend roots [lrange $fields 1 3]
      }
      cell {
        lappend cells [lrange $fields 1 3]
      }
      default {
        utl::error FLW 1302 "ECO: unparsed line in $::env(CONES): $line"
      }
    }
  }
  close $table
  if {[llength $roots] == 0 || [llength $cells] == 0} {
    utl::error FLW 1303 "ECO: the cone table $::env(CONES) lists no root or no cell"
  }
}
note "cone table: [llength $roots] register pins, [llength $cells] cells"

# Record the timing at the changed registers before the change
set root_pins {}
foreach root $roots {
  lassign $root name pin
  lappend root_pins [get_pins -of_objects [get_cells [[find_instance $name] getName]] -filter "name == $pin"]
}
foreach corner {slow fast} kind {setup hold} {
  note "before: worst $kind slack at $corner, design [eco_slack $corner $kind design] ps, changed registers [eco_slack $corner $kind $root_pins] ps"
}

# Start the incremental global route on the routed wires
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M6 0.10
global_route -start_incremental

# Resolve a net of the table: a new net, a register's or macro's output,
# or a port's net behind its input buffer
proc table_net {spec} {
  lassign [split $spec :] kind name
  switch $kind {
    new {
      set net_name "${::eco}_net$name"
      set net [$::block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $net_name]
        lappend ::new_nets $net
      }
      return $net
    }
    instance {
      set slash [string last / $name]
      set inst [find_instance [string range $name 0 [expr {$slash - 1}]]]
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "${::eco}_net_[$inst getName]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
        lappend ::new_nets $net
      }
      lappend ::touched_nets $net
      return $net
    }
    port {
      set net [[$::block findBTerm $name] getNet]
      set loads [lsearch -all -inline -not [$net getITerms] *NULL*]
      if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] getMaster] ne "" \
          && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
        set buffer [[lindex $loads 0] getInst]
        foreach iterm [$buffer getITerms] {
          if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
          }
        }
      }
      lappend ::touched_nets $net
      return $net
    }
  }
  utl::error FLW 1304 "ECO: unknown net $spec"
}

# Copy the new cones' cells, named after the ECO
set new_nets {}
set touched_nets {}
set new_cells {}
foreach cell $cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 1305 "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master "${eco}_[string trimleft $name _]"]
  lappend new_cells $inst
  foreach connection $pins {
    set equal [string first = $connection]
    set pin [string range $connection 0 [expr {$equal - 1}]]
    [$inst findITerm $pin] connect [table_net [string range $connection [expr {$equal + 1}] end]]
  }
}

# Move each changed register pin to its new cone
set old_nets {}
foreach root $roots {
  lassign $root name pin spec
  set iterm [[find_instance $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [table_net $spec]
  if {$old ne "NULL"} {
    lappend old_nets $old
  }
}

# Sweep the gates that drive nothing now, back from the old nets
proc drives_nothing {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}
set removed {}
set swept {}
set pending $old_nets
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {![drives_nothing $net]} {
    lappend touched_nets $net
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set inputs {}
  if {$driver ne ""} {
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      lappend touched_nets $net
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    lappend removed "[$driver getName] [$master getName]"
    odb::dbInst_destroy $driver
  }
  dict set swept $net 1
  odb::dbNet_destroy $net
  foreach input $inputs {
    if {[lsearch -exact $pending $input] < 0} {
      lappend pending $input
    }
  }
}
# Forget the nets that the sweep took. A net noted as touched while its
# loads stood can lose them to a gate swept later.
set touched_nets [lmap net $touched_nets { if {[dict exists $swept $net]} continue; set net }]
set new_nets [lmap net $new_nets { if {[dict exists $swept $net]} continue; set net }]
note "cells added: [llength $new_cells], dead cells removed: [llength $removed]"
foreach entry $removed {
  note "  removed [lindex $entry 0] ([lindex $entry 1])"
}

# Place the new cells

# Take the mean location of the placed pins that a cell connects to
proc pin_centre {inst placed} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![dict exists $placed [$other_inst getName]]} {
        continue
      }
      lassign [dict get $placed [$other_inst getName]] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found bx by
      if {$found} {
        set x [expr {$x + $bx}]
        set y [expr {$y + $by}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# Bucket the filler cells by row, each row's cells sorted by x
proc is_fill {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}
set placed [dict create]
set row_cells [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0} {
    continue
  }
  set box [$inst getBBox]
  dict set placed [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$inst getMaster] ne "" && ![[$inst getMaster] isBlock]} {
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set rows [dict create]
foreach row [$block getRows] {
  dict set rows [[$row getBBox] yMin] $row
}

# Find the run of filler cells in a row, nearest to x, that frees the width
proc filler_run {row_y x width} {
  if {![dict exists $::row_cells $row_y]} {
    return {}
  }
  set cells [lsort -integer -index 0 [dict get $::row_cells $row_y]]
  set best {}
  set best_cost {}
  set count [llength $cells]
  for {set first 0} {$first < $count} {incr first} {
    if {![is_fill [lindex $cells $first 2]]} {
      continue
    }
    set start [lindex $cells $first 0]
    set end $start
    set run {}
    for {set index $first} {$index < $count} {incr index} {
      lassign [lindex $cells $index] lx ux inst
      if {$lx != $end || ![is_fill $inst]} {
        break
      }
      lappend run $inst
      set end $ux
      if {$end - $start >= $width} {
        break
      }
    }
    if {$end - $start < $width} {
      continue
    }
    set cost [expr {abs($start + $width / 2 - $x)}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best [list $start $run]
      set best_cost $cost
    }
  }
  return $best
}

# Place cells in the nearest run of fillers, rows above and below included,
# and remove those fillers; a cell that sees only unplaced cells waits
proc place_in_fill {insts} {
  set waiting $insts
  for {set pass 0} {$pass < 10 && [llength $waiting] > 0} {incr pass} {
    set later {}
    foreach inst $waiting {
      set centre [pin_centre $inst $::placed]
      if {$centre eq ""} {
        lappend later $inst
        continue
      }
      lassign $centre x y
      set width [[$inst getMaster] getWidth]
      set best {}
      set best_cost {}
      foreach row_y [dict keys $::rows] {
        set row_height [[[dict get $::rows $row_y] getSite] getHeight]
        set dy [expr {abs($row_y + $row_height / 2 - $y)}]
        if {$dy > 6 * $row_height} {
          continue
        }
        set run [filler_run $row_y $x $width]
        if {$run eq ""} {
          continue
        }
        set cost [expr {abs([lindex $run 0] + $width / 2 - $x) + $dy}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best [list $row_y {*}$run]
          set best_cost $cost
        }
      }
      if {$best eq ""} {
        utl::error FLW 1306 "ECO: no room near ($x, $y) for [$inst getName]"
      }
      lassign $best row_y start run
      set row [dict get $::rows $row_y]
      set cells [dict get $::row_cells $row_y]
      foreach fill $run {
        lappend ::removed_fill "[$fill getName] [[$fill getMaster] getName]"
        set index [lsearch -exact -index 2 $cells $fill]
        set cells [lreplace $cells $index $index]
        odb::dbInst_destroy $fill
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $start $row_y
      $inst setPlacementStatus PLACED
      lappend cells [list $start [expr {$start + $width}] $inst]
      dict set ::row_cells $row_y $cells
      set box [$inst getBBox]
      dict set ::placed [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      set dbu [$::block getDbUnitsPerMicron]
      note "  placed [$inst getName] ([[$inst getMaster] getName]) at ([format %.3f [expr {double($start) / $dbu}]], [format %.3f [expr {double($row_y) / $dbu}]]) um"
    }
    set waiting $later
  }
  if {[llength $waiting] > 0} {
    utl::error FLW 1307 "ECO: [llength $waiting] new cells connect to nothing placed"
  }
}

set removed_fill {}
place_in_fill $new_cells
check_placement -verbose

# Connect the new cells' supply pins
global_connect

# Judge the change before routing, with the new nets unannotated
foreach corner {slow fast} kind {setup hold} {
  note "placed: worst $kind slack at $corner, design [eco_slack $corner $kind design] ps, changed registers [eco_slack $corner $kind $root_pins] ps"
}

# Repair only where the sign-off's bars are missed: setup below 0 at the
# slow corner, hold below the margin at the fast one, or a slew,
# capacitance or fanout limit. Cells that a repair adds are placed in fill
# like the cones' cells, and their nets are routed with the rest.
set hold_margin $::env(HOLD_MARGIN_PS)
set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] 1
}
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
if {$electrical > 0} {
  note "repair: $electrical slew, capacitance or fanout misses"
  repair_design
}
if {[worst_slack -max -scene slow] < 0} {
  note "repair: setup missed at slow"
  repair_timing -setup -setup_margin 0
}
if {[worst_slack -min -scene fast] < $::env(HOLD_MARGIN_PS)} {
  note "repair: hold below $::env(HOLD_MARGIN_PS) ps at fast"
  repair_timing -hold -hold_margin $hold_margin
}
set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before_repair [$inst getName]]} {
    lappend repair_cells $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend touched_nets [$iterm getNet]
      }
    }
  }
}
note "repair cells added: [llength $repair_cells]"
if {[llength $repair_cells] > 0} {
  place_in_fill $repair_cells
  global_connect
  foreach corner {slow fast} kind {setup hold} {
    note "repaired: worst $kind slack at $corner, design [eco_slack $corner $kind design] ps, changed registers [eco_slack $corner $kind $root_pins] ps"
  }
}

# Route the new nets and the nets whose pins changed, whose old wires are
# taken off so that no stub is left
set reroute [lsort -unique [concat $new_nets $touched_nets]]
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "nets routed again: [llength $reroute] ([llength $new_nets] new)"
global_route -end_incremental
detailed_route -output_drc $::env(OUT_DRC) -droute_end_iter 64 -verbose 1

# Fill the sites that the new cells left free, with the flow's fill cells
set fill_cells {}
foreach vt {L SL R} {
  foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${base}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

note "fill cells removed for new cells: [llength $removed_fill]"
foreach entry $removed_fill {
  note "  removed [lindex $entry 0] ([lindex $entry 1])"
}

# Write the database
write_db $::env(OUT_DB)
note "written $::env(OUT_DB)"
close $report
