# Register-file lead check on a late branch

# Put three buffers ahead of the register files' branch root; the check
# must then stop with FLW-982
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
for {set i 0} {$i < 3} {incr i} {
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins macro_clock_root/A] \
    -buffer_name test_delay -net_name test_delayed
}
estimate_parasitics -placement
set lead [macro_lead [register_mean_arrival]]
puts [format "clock_macro_lead: three buffers ahead of macro_clock_root, lead %.1f ps at the slow corner" \
        [dict get $lead slow]]

if {[catch {check_macro_lead $lead 40.0 52.0} message]} {
  if {[string match *FLW-0982* $message] || [string match *FLW-982* $message]} {
    puts "clock_macro_lead: PASS, the check failed on the late branch"
    exit 0
  }
  puts "clock_macro_lead: FAIL, the check stopped for another reason: $message"
  exit 1
}
puts "clock_macro_lead: FAIL, the check passed a late branch"
exit 1
