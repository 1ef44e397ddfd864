# Global route setup

# Keep 15% of M6 in reserve, not the platform's 25%. M6 is the only
# horizontal layer over the register files, with no pins to reach there, and
# the nets to the packer that cross the east column overflowed it by one
# track an edge at 20%. The router's estimate of the die above what detailed
# routing can fill stayed at 2.5% at 15%, and rose to 3.0% at 10%.
set_global_routing_layer_adjustment M6 0.15

# Hold the bit-slice registers on their sites through the repairs of this
# stage. Left free, one evictor register moved 0.97 um in x.
set block [ord::get_db_block]
set sites [open $::env(RESULTS_DIR)/bit_slice_sites.tsv]
set held 0
while {[gets $sites line] >= 0} {
  set inst [$block findInst [lindex [split $line \t] 0]]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus FIRM
    incr held
  }
}
close $sites
puts "Global route setup: $held bit-slice registers held on their sites"
