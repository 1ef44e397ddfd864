# Static IR drop estimate

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(IN_DB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The platform gives M8 and M9 no resistance; take the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

# Each register file draws 2 mW beside its own Liberty power
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set liberty [lindex [sta::instance_power [get_cells [$inst getName]] [sta::cmd_scene]] 3]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$liberty + 0.002}]
  }
}
report_power

# Feed each rail over the M9 straps that are its pins
foreach {net volts} [list VDD $::env(SUPPLY_VOLTS) VSS 0] {
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -source_type STRAPS -fed_at_ports
}
