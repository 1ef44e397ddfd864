# Equivalence check on an inverted output

# Swap the port buffer of l2_valid for an inverter of the same drive and
# write the netlist; the equivalence check must then find a difference.
# Repair may leave an HB delay cell as the port buffer, which takes an INVx2.
read_db $::env(IN_DB)
set block [ord::get_db_block]
set net [[$block findBTerm l2_valid] getNet]
set buffer ""
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    set buffer [$iterm getInst]
  }
}
set drive 2
if {$buffer eq "" || (![regexp {^BUFx(\w+)_ASAP7_75t_(\w+)$} [[$buffer getMaster] getName] -> drive flavour]
                      && ![regexp {^HB\w+_ASAP7_75t_(\w+)$} [[$buffer getMaster] getName] -> flavour])} {
  puts "equiv_inverted_output: FAIL, l2_valid is not driven by a buffer"
  exit 1
}
set inverter [[ord::get_db] findMaster INVx${drive}_ASAP7_75t_${flavour}]
if {$inverter eq "NULL"} {
  set inverter [[ord::get_db] findMaster INVx2_ASAP7_75t_${flavour}]
}
$buffer swapMaster $inverter
write_verilog $::env(OUT_NETLIST)
puts "equiv_inverted_output: [$buffer getName] now [$inverter getName], netlist in $::env(OUT_NETLIST)"
