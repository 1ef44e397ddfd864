# Scan swap on a latch

# Add a latch, which has no scan twin, to the floorplan; the swap must then
# stop with FLW-913
read_db $::env(IN_DB)
set block [ord::get_db_block]
odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] test_latch
puts "scan_swap_latch: added latch test_latch"

if {[catch {source $::env(LAYOUT_SCRIPTS)/scan_swap.tcl} message]} {
  if {[string match *FLW-0913* $message] || [string match *FLW-913* $message]} {
    puts "scan_swap_latch: PASS, the swap failed on the latch"
    exit 0
  }
  puts "scan_swap_latch: FAIL, the swap stopped for another reason: $message"
  exit 1
}
puts "scan_swap_latch: FAIL, the swap passed a latch"
exit 1
