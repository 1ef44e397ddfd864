# Bit-slice check

# Every slice register must lie within two rows of its scripted site, in x
# and in y, once placement is legal
set block [ord::get_db_block]
set limit [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set sites_file [expr {[info exists ::env(SITES)] ? $::env(SITES) : "$::env(RESULTS_DIR)/bit_slice_sites.tsv"}]
set sites [open $sites_file]
set checked 0
set far 0
set missing 0
set worst 0
while {[gets $sites line] >= 0} {
  lassign [split $line \t] name site_x site_y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "  $name: missing from the layout"
    incr missing
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {max(abs($x - $site_x), abs($y - $site_y))}]
  set worst [expr {max($worst, $distance)}]
  if {$distance > $limit} {
    if {$far < 10} {
      puts [format "  %s: %.3f um from its site" $name [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
    }
    incr far
  }
  incr checked
}
close $sites
puts [format "Bit-slice check: %d registers, %d beyond two rows, %d missing, worst %.3f um" \
        $checked $far $missing [expr {double($worst) / [$block getDbUnitsPerMicron]}]]
if {$checked == 0 || $far > 0 || $missing > 0} {
  utl::error FLW 942 "bit-slice registers left their sites"
}
