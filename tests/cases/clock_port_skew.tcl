# Port-register skew check on a late register

# Put four buffers ahead of the clock pin of one register on a port path;
# the check must then stop with FLW-983
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(IN_DB)
read_sdc $::env(IN_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
source $::env(LAYOUT_SCRIPTS)/clock_arrival.tcl
set victim [lindex [lsort [port_registers]] 0]
for {set i 0} {$i < 4} {incr i} {
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $victim/CLK] \
    -buffer_name test_delay -net_name test_delayed
}
estimate_parasitics -placement
puts "clock_port_skew: four buffers ahead of $victim/CLK"

if {[catch {check_port_skew [port_register_skew] 30.0} message]} {
  if {[string match *FLW-0983* $message] || [string match *FLW-983* $message]} {
    puts "clock_port_skew: PASS, the check failed on the late register"
    exit 0
  }
  puts "clock_port_skew: FAIL, the check stopped for another reason: $message"
  exit 1
}
puts "clock_port_skew: FAIL, the check passed a late register"
exit 1
