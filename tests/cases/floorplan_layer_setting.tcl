# Floorplan check on signals allowed on M8

# Raise MAX_ROUTING_LAYER to M8 over the settings; the check must then stop
# with FLW-1033
read_db $::env(IN_DB)
set ::env(MAX_ROUTING_LAYER) M8
puts "floorplan_layer_setting: MAX_ROUTING_LAYER set to M8"

if {[catch {source $::env(LAYOUT_SCRIPTS)/check_floorplan.tcl} message]} {
  if {[string match *FLW-1033* $message] && "layers" in $::faults} {
    puts "floorplan_layer_setting: PASS, the check failed on the routing layer"
    exit 0
  }
  puts "floorplan_layer_setting: FAIL, the check stopped for another reason: $message"
  exit 1
}
puts "floorplan_layer_setting: FAIL, the check passed signals on M8"
exit 1
