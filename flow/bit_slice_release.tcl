# Bit-slice release

# Check the slice registers against their sites once placement is legal
source $::env(LAYOUT_SCRIPTS)/bit_slice_check.tcl

# Free them for the clock tree and later repair, which may move them a
# little; the check above runs again after those steps
set block [ord::get_db_block]
set released 0
foreach file {bit_slice_sites.tsv port_register_sites.tsv} {
  set sites [open $::env(RESULTS_DIR)/$file]
  while {[gets $sites line] >= 0} {
    set inst [$block findInst [lindex [split $line \t] 0]]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
      incr released
    }
  }
  close $sites
}
puts "Bit slices: released $released bit-slice and input registers"
