# Constraints of one mode as the final layout resolves them

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(IN_DB)
read_spef $::env(IN_SPEF)

# Read the mode behind the built tree, so that the port budgets name the
# register clock pin at the mean arrival, and write it back out
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(OUT_SDC)
puts "Constraints: wrote [file tail $::env(SDC)] as $::env(OUT_SDC)"
