# Hold repair on the routed wires

# Time both corners on the extracted wires, as the final report does. Hold
# is repaired to HOLD_SLACK_MARGIN on global routes, but once routed, two
# scan links between clock gates of the packer came to 9.1 ps at FF, where
# the block must keep 10 ps.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_hold.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set bar $::env(ROUTED_HOLD_MARGIN)
set before [worst_slack -min -scene fast]
puts [format "Routed hold: worst hold slack %.1f ps at fast, %.1f ps at slow, repaired below %s ps" \
        $before [worst_slack -min -scene slow] $bar]

if {$before < $bar} {
  set block [ord::get_db_block]

  # Repair with every placed cell held, so that only the new buffers move
  # in legalisation and the routed wires of the rest stay
  set existing [dict create]
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
  }
  global_route -start_incremental
  # Pad only the ends that miss the bar. Without -hold_missed_only the
  # repair also kept slack in hand at ends that met it, and took 717
  # buffers for three ends.
  repair_timing -hold -hold_margin $bar -hold_missed_only -verbose
  set added {}
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
      lappend added $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # Take the wires off the nets that the new buffers split, and route them
  set nets [dict create]
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Routed hold: [llength $added] buffers added, [dict size $nets] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_hold_drc.rpt -verbose 1

  # Time the repaired layout on its new wires
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  puts [format "Routed hold: after repair %.1f ps at fast, %.1f ps at slow, setup %.1f ps at slow" \
          [worst_slack -min -scene fast] [worst_slack -min -scene slow] [worst_slack -max -scene slow]]
} else {
  puts "Routed hold: nothing below the bar"
}
