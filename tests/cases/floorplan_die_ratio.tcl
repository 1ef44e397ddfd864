# Floorplan check on the old outline

# Give the database and the settings the die of 118.41 by 175.46 um, 1.482
# tall to 1 wide, with the east pins kept on the east edge; the check must
# then stop with FLW-1033 on the outline
read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set east [[$block getDieArea] xMax]
set width [expr {round(118.41 * $dbu)}]
set height [expr {round(175.46 * $dbu)}]
set ::env(DIE_AREA) "0 0 118.41 175.46"
$block setDieArea [odb::new_Rect 0 0 $width $height]

# Move the east pins with the edge
set moved 0
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMax] == $east && $east != $width} {
        set layer [$box getTechLayer]
        set coords [list [expr {[$box xMin] + $width - $east}] [$box yMin] $width [$box yMax]]
        odb::dbBox_destroy $box
        odb::dbBox_create $pin $layer {*}$coords
        incr moved
      }
    }
  }
}
puts "floorplan_die_ratio: die set to 118.41 by 175.46 um, $moved east pin shapes moved with the edge"

if {[catch {source $::env(LAYOUT_SCRIPTS)/check_floorplan.tcl} message]} {
  if {[string match *FLW-1033* $message] && "outline" in $::faults} {
    puts "floorplan_die_ratio: PASS, the check failed on the outline"
    exit 0
  }
  puts "floorplan_die_ratio: FAIL, the check stopped for another reason: $message"
  exit 1
}
puts "floorplan_die_ratio: FAIL, the check passed a die 1.482 tall to 1 wide"
exit 1
