# Routed timing and area report

source $::env(LAYOUT_SCRIPTS)/clock_arrival.tcl

# Read both corners and extract the routed wires, whose rules have one RC
# set for both
define_corners slow fast
foreach lib $::env(VIEW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(IN_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef [file rootname $::env(IN_DB)]_report.spef
write_spef $spef

# Time each corner on the extracted wires
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_parasitic_annotation
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Count cells by kind
set block [ord::get_db_block]
set counts [dict create cells 0 registers 0 buffers 0 hold 0 clock 0 fill 0 taps 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
    set cell_area [expr {$cell_area + $area}]
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    dict incr counts fill
  } else {
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match SDFH* $name]} {
      dict incr counts registers
    }
    if {[regexp {^(BUF|HB)} $name]} {
      dict incr counts buffers
    }
    if {[string match hold* [$inst getName]]} {
      dict incr counts hold
    }
    if {[string match clkbuf* [$inst getName]]} {
      dict incr counts clock
    }
  }
}
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu2}]
set cell_area [expr {$cell_area / $dbu2}]
set macro_area [expr {$macro_area / $dbu2}]

# Count the router's remaining violations
set violations 0
if {[file exists $::env(DRC_REPORT)]} {
  set report [open $::env(DRC_REPORT)]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $report
} else {
  utl::error FLW 1101 "no detailed-route violation report at $::env(DRC_REPORT)"
}

puts "Summary"
foreach corner {slow fast} {
  puts [format "  setup WNS / TNS, %-4s %8.1f / %.1f ps" $corner \
          [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner]]
  puts [format "  hold WNS / TNS, %-4s  %8.1f / %.1f ps" $corner \
          [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
puts [format "  failing endpoints     %8d setup, %d hold" \
        [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
puts [format "  router violations     %8d" $violations]
puts [format "  utilisation           %8.1f %% (cells, taps and macros over the core)" \
        [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts [format "  cells                 %8d (without taps and fill), %d taps, %d fill and decap" \
        [dict get $counts cells] [dict get $counts taps] [dict get $counts fill]]
puts [format "  registers             %8d SDFH" [dict get $counts registers]]
puts [format "  buffers               %8d, %d of them for hold, %d in the clock tree" \
        [dict get $counts buffers] [dict get $counts hold] [dict get $counts clock]]
puts [format "  cell area             %8.1f um2, macros %.1f um2" $cell_area $macro_area]
set register_mean [register_mean_arrival]
dict for {corner mean} $register_mean {
  puts [format "  mean clock arrival    %8.1f ps at %s" $mean $corner]
}
dict for {corner lead} [macro_lead $register_mean] {
  puts [format "  register-file lead    %8.1f ps at %s" $lead $corner]
}
dict for {corner worst} [port_register_skew] {
  puts [format "  port registers        %8.1f ps from the mean at %s" $worst $corner]
}
puts ""

# Worst paths at each corner
foreach corner {slow fast} {
  report_checks -path_delay max -scene $corner -group_path_count 10 -format end
  report_checks -path_delay min -scene $corner -group_path_count 10 -format end
}
report_checks -path_delay max -scene slow -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
