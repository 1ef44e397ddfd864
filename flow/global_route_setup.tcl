# Global route setup

source $::env(LAYOUT_SCRIPTS)/plan.tcl

# Keep 10% of M6 in reserve, not the platform's 25%. M6 is the only
# horizontal layer over the register files, with no pins to reach there, and
# the nets that cross both file columns to the packer and the east column
# still overflowed it at 15% once the evictor's band was widened (record
# Outline and input registers).
set_global_routing_layer_adjustment M6 0.10

# Hold the bit-slice and input registers on their sites through the repairs
# of this stage. Left free, one evictor register moved 0.97 um in x.
set held [set_site_status FIRM]
puts "Global route setup: $held bit-slice and input registers held on their sites"
