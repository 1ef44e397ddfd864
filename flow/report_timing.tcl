# Placed timing and area report

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(IN_DB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Count cells by kind and threshold flavour
set block [ord::get_db_block]
set counts [dict create cells 0 registers 0 clock_gates 0 buffers 0 taps 0 macros 0 slvt 0]
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match SDF* $name]} {
    dict incr counts registers
  } elseif {[string match ICG* $name]} {
    dict incr counts clock_gates
  } elseif {[regexp {^(BUF|HB)} $name]} {
    dict incr counts buffers
  }
  if {[string match *_SL $name]} {
    dict incr counts slvt
  }
}
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu2}]
set cell_area [expr {$cell_area / $dbu2}]
set macro_area [expr {$macro_area / $dbu2}]

puts "Summary"
puts [format "  setup WNS            %8.1f ps" [worst_slack -max]]
puts [format "  setup TNS            %8.1f ps" [total_negative_slack -max]]
puts [format "  failing endpoints    %8d" [sta::endpoint_violation_count max]]
puts [format "  hold WNS (ideal)     %8.1f ps" [worst_slack -min]]
puts [format "  core                 %8.1f x %.1f um" [expr {[$core dx] / sqrt($dbu2)}] [expr {[$core dy] / sqrt($dbu2)}]]
puts [format "  utilisation          %8.1f %% (cells, taps and macros over the core)" \
        [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts [format "  cells                %8d (without taps), %d taps" [dict get $counts cells] [dict get $counts taps]]
puts [format "  registers            %8d SDFH" [dict get $counts registers]]
puts [format "  clock gates          %8d" [dict get $counts clock_gates]]
puts [format "  buffers              %8d" [dict get $counts buffers]]
puts [format "  SLVT share           %8.1f %%" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts [format "  cell area            %8.1f um2, macros %.1f um2" $cell_area $macro_area]
puts ""

# Worst endpoints and paths
report_checks -path_delay max -group_path_count 40 -format end
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
