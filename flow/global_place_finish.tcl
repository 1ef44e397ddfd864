# Global placement finish

source $::env(LAYOUT_SCRIPTS)/clock_gate_place.tcl
source $::env(LAYOUT_SCRIPTS)/scan_stitch.tcl
