# Bit-slice release

source $::env(LAYOUT_SCRIPTS)/plan.tcl

# Check the slice registers against their sites once placement is legal
source $::env(LAYOUT_SCRIPTS)/bit_slice_check.tcl

# Free them for the clock tree and later repair, which may move them a
# little; the check above runs again after those steps
set released [set_site_status PLACED]
puts "Bit slices: released $released bit-slice and input registers"
