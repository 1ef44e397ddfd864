# Timing view of one corner

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
source $::env(LAYOUT_SCRIPTS)/view_cell.tcl
read_db $::env(IN_DB)

# Extract with the platform's rules and keep the SPEF of this corner
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
read_spef $::env(OUT_SPEF)

# Read the constraints behind the built tree. The SDC sets port loads after
# the parasitics, so read the SPEF again for the timer to take them.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(OUT_SPEF)

# Report what the model is made from
puts [format "Timing view %s: setup WNS %.1f ps, hold WNS %.1f ps" $::env(CORNER_NAME) \
        [worst_slack -max] [worst_slack -min]]

# Write the block as one Liberty cell
write_timing_model -library_name [view_cell]_$::env(CORNER_NAME) -cell_name [view_cell] $::env(OUT_LIB)

# Rename the design in the kept SPEF only now, after the timer has read it
rename_view_cell $::env(OUT_SPEF) {^(\*DESIGN ")NAME(")$} 1
puts "Timing view $::env(CORNER_NAME): wrote $::env(OUT_LIB) and $::env(OUT_SPEF)"
