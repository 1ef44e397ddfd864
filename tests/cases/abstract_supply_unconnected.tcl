# Supply netlist check on a cell without its ground

# Copy the netlist with supply pins with the VSS pin of its first cell left
# open; the check must then stop with FLW-1213
read_db $::env(IN_DB)
set source [open $::env(SUPPLY_NETLIST)]
set text [read $source]
close $source
set at [string first ".VSS(VSS)" $text]
if {$at < 0} {
  puts "abstract_supply_unconnected: FAIL, the netlist ties no cell to VSS"
  exit 1
}
set text [string replace $text $at [expr {$at + 8}] ".VSS()"]
set copy $::env(CASE_DIR)/abstract_supply_unconnected.v
set target [open $copy w]
puts -nonewline $target $text
close $target
set ::env(SUPPLY_NETLIST) $copy
puts "abstract_supply_unconnected: left one VSS pin open"

if {[catch {source $::env(LAYOUT_SCRIPTS)/check_abstract.tcl} message]} {
  if {[string match *FLW-1213* $message] && "netlist" in $faults} {
    puts "abstract_supply_unconnected: PASS, the check failed on the open supply pin"
    exit 0
  }
  puts "abstract_supply_unconnected: FAIL, the check stopped for another reason: $message"
  exit 1
}
puts "abstract_supply_unconnected: FAIL, the check passed a cell without VSS"
exit 1
