# Clock tree setup

source $::env(LAYOUT_SCRIPTS)/plan.tcl

# Estimate clock wires as M5, which the upper levels of the tree take
set_wire_rc -clock -layer M5

# Take the register files' clock gates off the core clock, so that the tree
# balances only the registers. They hang on a branch of their own once the
# tree is built (clock_tree_finish.tcl).
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set branch [odb::dbNet_create $block macro_clock]
$branch setSigType CLOCK
set gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      set gate [$driver getInst]
      if {[$driver isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]
          && [[$gate findITerm CLK] getNet] eq $clock_net} {
        dict set gates [$gate getName] $gate
      }
    }
  }
}
dict for {name gate} $gates {
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $branch
}
puts "Clock tree setup: [dict size $gates] register-file clock gates moved to net macro_clock"
if {[dict size $gates] != 20} {
  utl::error FLW 971 "expected 20 register-file clock gates, found [dict size $gates]"
}

# Leave each clock gate whose registers all lie near it to drive them
# itself. Given every gated net, the tree builder put a BUFx12f behind each
# of the 1,517 gates, most of them for six or seven registers within 10 um
# (record Power and cell accounting of release 1.0). Gates farther from
# their registers, such as those held beside the input pins, still get a
# tree.
set gate_reach $::env(CLOCK_GATE_REACH)
set near_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] eq $clock_net
      && [gate_drives_directly $inst $gate_reach]} {
    lappend near_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set_cts_config -skip_nets $near_nets
puts "Clock tree setup: [llength $near_nets] clock gates within $gate_reach um of their registers drive them unbuffered"

# Hold the bit-slice registers and the input registers and clock gates on
# their sites through the tree and the repair after it. Left free on the
# first stitched layout, slice registers moved up to 4 um when the tree was
# legalized and 18 um in the repair, and the tree builder moved the clock
# gates that dw_valid and l2_ready enable up to 80 um, to their registers.
set held [set_site_status FIRM]
puts "Clock tree setup: $held bit-slice and input registers held on their sites"
