# Scan chain stitching

source $::env(LAYOUT_SCRIPTS)/plan.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set clock_net [[$block findBTerm clk] getNet]
set direct {}
set chain_count 16

# Find the scan flip-flops and their centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                     [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 961 "found $flop_count scan flip-flops for $chain_count chains"
}

# Find the first stages of the reset registers, which sample rst_n
set first_stages {}
foreach pin [get_fanout -from [get_ports rst_n] -endpoints_only] {
  dict set first_stages [[sta::sta_to_db_inst [$pin instance]] getName] 1
}
if {[dict size $first_stages] == 0} {
  utl::error FLW 962 "no register samples rst_n"
}

# Order the chains from north to south by their scan_in pins
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 963 "scan_in\[$k\] or scan_out\[$k\] is missing"
  }
  lassign [$scan_in getFirstPinLocation] found x y
  lappend chains [list $k $y]
}
set chains [lmap chain [lsort -integer -decreasing -index 1 $chains] { lindex $chain 0 }]

# Start each chain at the flip-flop nearest its scan_in pin, so that the
# input meets a register beside the pin
set heads {}
foreach k $chains {
  lassign [[$block findBTerm "scan_in\[$k\]"] getFirstPinLocation] found pin_x pin_y
  set pin_x [microns $pin_x]
  set pin_y [microns $pin_y]
  set nearest -1
  set distance 1e9
  set index 0
  foreach flop $flops {
    lassign $flop inst x y
    set reach [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$reach < $distance && ![dict exists $first_stages [$inst getName]]} {
      set nearest $index
      set distance $reach
    }
    incr index
  }
  dict set heads $k [lindex $flops $nearest 0]
  set flops [lreplace $flops $nearest $nearest]
}

# Key each flip-flop by the clock gate that drives it directly, or by its
# own name. A shift path between two registers of one gate met hold with no
# buffer, and one between gates needed a hold buffer in three links of ten
# (record Power and cell accounting of release 1.0), so each such gate's
# registers follow one another in the chain. A gate farther than
# CLOCK_GATE_REACH from one of its registers gets a tree of its own, and
# its registers stay apart, as do those on the clock's own net.
set gate_reach $::env(CLOCK_GATE_REACH)
set members {}
foreach flop $flops {
  set inst [lindex $flop 0]
  set net [[$inst findITerm CLK] getNet]
  set key [$inst getName]
  if {$net ne $clock_net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
        if {![dict exists $direct [$gate getName]]} {
          dict set direct [$gate getName] [gate_drives_directly $gate $gate_reach]
        }
        if {[dict get $direct [$gate getName]]} {
          set key [$net getName]
        }
      }
    }
  }
  dict lappend members $key $flop
}
set keyed {}
dict for {key group} $members {
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $group {
    set sum_x [expr {$sum_x + [lindex $flop 1]}]
    set sum_y [expr {$sum_y + [lindex $flop 2]}]
  }
  set centre_x [expr {$sum_x / [llength $group]}]
  set centre_y [expr {$sum_y / [llength $group]}]
  foreach flop $group {
    lappend keyed [list {*}$flop $key $centre_x $centre_y]
  }
}

# Cut the flip-flops into one band of rows per chain, north to south by
# their groups' centres, with equal counts. Walk each band from its head:
# go to the group with the nearest flip-flop, then through that group from
# flip-flop to nearest flip-flop. On one placement this walk took 17 mm of
# chain wire, against 23 mm for the walk by columns that ignored the gates
# and 41 mm for a walk by columns of gates.
set flops [lsort -real -decreasing -index 2 $keyed]
set flops [lsort -real -decreasing -index 5 $flops]
set order {}
set start 0
for {set i 0} {$i < $chain_count} {incr i} {
  set end [expr {($i + 1) * [llength $flops] / $chain_count}]
  set band [lrange $flops $start [expr {$end - 1}]]
  set start $end
  set groups {}
  foreach flop $band {
    dict lappend groups [lindex $flop 3] $flop
  }
  set head [dict get $heads [lindex $chains $i]]
  set box [$head getBBox]
  set at_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set at_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set walk {}
  while {[dict size $groups] > 0} {
    set best ""
    set distance 1e9
    dict for {key group} $groups {
      foreach flop $group {
        set reach [expr {abs([lindex $flop 1] - $at_x) + abs([lindex $flop 2] - $at_y)}]
        if {$reach < $distance} {
          set best $key
          set distance $reach
        }
      }
    }
    set rest [dict get $groups $best]
    dict unset groups $best
    while {[llength $rest] > 0} {
      set nearest 0
      set distance 1e9
      set index 0
      foreach flop $rest {
        set reach [expr {abs([lindex $flop 1] - $at_x) + abs([lindex $flop 2] - $at_y)}]
        if {$reach < $distance} {
          set nearest $index
          set distance $reach
        }
        incr index
      }
      lassign [lindex $rest $nearest] inst at_x at_y
      lappend walk $inst
      set rest [lreplace $rest $nearest $nearest]
    }
  }

  # Keep a reset first stage off the end of the chain
  set last [llength $walk]
  while {[dict exists $first_stages [[lindex $walk [incr last -1]] getName]]} {}
  set walk [concat [lreplace $walk $last $last] [list [lindex $walk $last]]]
  dict set order [lindex $chains $i] [concat [list [dict get $heads [lindex $chains $i]]] $walk]
}

# Stitch each chain: scan_in to the first SI, each QN to the next SI, and
# the last QN to scan_out through a buffer in place of the tie that the
# RTL left there
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set record [open $::env(RESULTS_DIR)/scan_chains.tsv w]
set ties 0
set wire_length 0.0
dict for {k walk} $order {
  set scan_in_net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set scan_out_net [[$block findBTerm "scan_out\[$k\]"] getNet]

  set previous_net $scan_in_net
  set previous ""
  set position 0
  foreach inst $walk {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous_net
    if {$previous ne ""} {
      set from [[$previous getBBox] xMin]
      set wire_length [expr {$wire_length + [microns [expr {abs([[$inst getBBox] xMin] - $from) \
                         + abs([[$inst getBBox] yMin] - [[$previous getBBox] yMin])}]]}]
    }
    set qn [$inst findITerm QN]
    set previous_net [$qn getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "scan_chain_${k}_$position"]
      $qn connect $previous_net
    }
    set previous $inst
    puts $record "$k\t$position\t[$inst getName]"
    incr position
  }

  if {[llength [$scan_out_net getITerms]] != 1} {
    utl::error FLW 966 "scan_out\[$k\] has loads inside the block"
  }
  foreach iterm [$scan_out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {![string match TIELO* [[$driver getMaster] getName]]} {
        utl::error FLW 964 "scan_out\[$k\] is driven by [$driver getName], not a tie cell"
      }
      odb::dbInst_destroy $driver
      incr ties
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $scan_out_net
  set box [$previous getBBox]
  $buffer setLocation [$box xMax] [$box yMin]
  $buffer setPlacementStatus PLACED
}
close $record
global_connect

# Check that every flip-flop is in exactly one chain
set stitched 0
set lengths {}
dict for {k walk} $order {
  incr stitched [llength $walk]
  lappend lengths [llength $walk]
}
puts [format "Scan stitching: %d flip-flops in %d chains of %d to %d, %d ties replaced,\
              %.0f um of chain wire, no lockup cells" $stitched $chain_count \
        [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $ties $wire_length]
if {$stitched != $flop_count || $ties != $chain_count} {
  utl::error FLW 965 "stitched $stitched of $flop_count flip-flops and replaced $ties of $chain_count ties"
}
