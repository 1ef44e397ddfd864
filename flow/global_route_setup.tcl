# Global route setup

# Keep 10% of M6 in reserve, not the platform's 25%. M6 is the only
# horizontal layer over the register files, with no pins to reach there, and
# the nets that cross both file columns to the packer and the east column
# still overflowed it at 15% once the evictor's band was widened (record
# Outline and input registers).
set_global_routing_layer_adjustment M6 0.10

# Hold the bit-slice and input registers on their sites through the repairs
# of this stage. Left free, one evictor register moved 0.97 um in x.
set block [ord::get_db_block]
set held 0
foreach file {bit_slice_sites.tsv port_register_sites.tsv} {
  set sites [open $::env(RESULTS_DIR)/$file]
  while {[gets $sites line] >= 0} {
    set inst [$block findInst [lindex [split $line \t] 0]]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus FIRM
      incr held
    }
  }
  close $sites
}
puts "Global route setup: $held bit-slice and input registers held on their sites"
