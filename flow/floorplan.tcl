# Floorplan

source $::env(LAYOUT_SCRIPTS)/plan.tcl

# Report the outline
lassign [core_box] core_lx core_ly core_ux core_uy
set die [[ord::get_db_block] getDieArea]
puts [format "Floorplan: die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" \
        [microns [$die dx]] [microns [$die dy]] \
        [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $core_lx $core_ly]

# Place the pins on the west and east edges
source $::env(LAYOUT_SCRIPTS)/pin_place.tcl

# Swap in the scan flip-flops
source $::env(LAYOUT_SCRIPTS)/scan_swap.tcl
