# Scan flip-flop swap

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 911 "no scan_en net to hold the scan enables"
}

# Swap each DFFHQN for the SDFH of its drive and threshold. The SI pins join
# their own D nets until the chains are stitched after global placement, so
# no pin floats and no tie net spans the block.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 912 "$master_name has no SDFH twin"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets D]
  incr swapped
}

# Move the test enable of every clock gate from its tie cell to scan_en
set gates 0
set tie_cells {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      dict set tie_cells [[$iterm getInst] getName] [$iterm getInst]
    }
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
}

# Remove tie cells that drive nothing now
set removed 0
dict for {name tie} $tie_cells {
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_net [$iterm getNet]
    }
  }
  if {[llength [$out_net getITerms]] == 1 && [llength [$out_net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $out_net
    incr removed
  }
}

# Check that no plain flip-flop is left
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "Scan swap: $swapped flip-flops to SDFH, $gates clock gate test enables on scan_en, $removed tie cells removed"
if {$plain > 0} {
  utl::error FLW 913 "$plain flip-flops or latches have no scan twin"
}
