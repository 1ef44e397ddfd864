# Taps and row cuts

source $::env(LAYOUT_SCRIPTS)/plan.tcl

set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]

# Cut the rows around the register files and put a tap at each row end and
# every 25 um, well inside the 30 um that the wells allow
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Tap every short row segment that the step above left bare
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    dict lappend taps_by_row [lindex [$inst getLocation] 1] $inst
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[dict exists $taps_by_row [$box yMin]]} {
    set covered 0
    foreach tap [dict get $taps_by_row [$box yMin]] {
      set x [lindex [$tap getLocation] 0]
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set covered 1
        break
      }
    }
    if {$covered} {
      continue
    }
  }
  set tap [odb::dbInst_create $block $tap_master "TAP_SHORT_ROW_$added"]
  $tap setOrient [$row getOrient]
  $tap setLocation [$box xMin] [$box yMin]
  $tap setPlacementStatus FIRM
  incr added
}

puts "Taps: [llength [$block getRows]] row segments, $added short segments tapped by hand"
