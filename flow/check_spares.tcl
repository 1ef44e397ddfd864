# Spare cell check

if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(IN_DB)
}
source $::env(LAYOUT_SCRIPTS)/settings.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}
set faulted {}
set shown [dict create]

# Print the first ten faults of each kind and count the rest
proc fault {kind cell text} {
  lappend ::faults $kind
  lappend ::faulted [list $kind $cell]
  dict incr ::shown $kind
  if {[dict get $::shown $kind] <= 10} {
    puts "  $kind: $text"
  }
}

# Read the settings
set spare_cells [setting SPARE_CELLS]
set spare_flops [setting SPARE_FLOPS]
set flavour [setting SPARE_FLAVOUR]
set group_count [setting SPARE_GROUPS]
set units [setting SPARE_UNITS]
set reach_limit [setting SPARE_REACH]
if {![string is integer -strict $spare_flops] || ![string is integer -strict $group_count]
    || ![string is double -strict $reach_limit] || [llength $spare_cells] == 0 || [llength $units] == 0} {
  utl::error FLW 1321 "unreadable spare settings: SPARE_FLOPS $spare_flops, SPARE_GROUPS $group_count,\
                       SPARE_REACH $reach_limit, SPARE_CELLS or SPARE_UNITS empty"
}

# Read the recorded sites and group centres
foreach variable {SPARE_SITES SCAN_CHAINS} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    utl::error FLW 1322 "$variable names no readable file"
  }
}
set sites [dict create]
set recorded_groups [dict create]
set channel [open $::env(SPARE_SITES)]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  set fields [split $line \t]
  if {[lindex $fields 0] eq "#group" && [llength $fields] == 5
      && [string is double -strict [lindex $fields 3]] && [string is double -strict [lindex $fields 4]]} {
    lassign $fields - group unit centre_x centre_y
    if {[dict exists $recorded_groups $group]} {
      utl::error FLW 1323 "$::env(SPARE_SITES) line $number: $group recorded twice"
    }
    dict set recorded_groups $group [list $unit $centre_x $centre_y]
  } elseif {[llength $fields] == 3 && [string is integer -strict [lindex $fields 1]]
            && [string is integer -strict [lindex $fields 2]]} {
    lassign $fields name x y
    if {[dict exists $sites $name]} {
      utl::error FLW 1323 "$::env(SPARE_SITES) line $number: $name recorded twice"
    }
    dict set sites $name [list $x $y]
  } else {
    utl::error FLW 1323 "$::env(SPARE_SITES) line $number is not a site or a group: $line"
  }
}
close $channel
puts "Spare cells: [dict size $sites] sites and [dict size $recorded_groups] groups in $::env(SPARE_SITES)"

# Read the chains: chain, position and instance a line
set chain_of [dict create]
set chain_at [dict create]
set channel [open $::env(SCAN_CHAINS)]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  set fields [split $line \t]
  if {[llength $fields] != 3 || ![string is integer -strict [lindex $fields 0]]
      || ![string is integer -strict [lindex $fields 1]]} {
    utl::error FLW 1324 "$::env(SCAN_CHAINS) line $number is not chain, position, instance: $line"
  }
  lassign $fields chain position name
  if {[dict exists $chain_of $name] || [dict exists $chain_at $chain,$position]} {
    utl::error FLW 1324 "$::env(SCAN_CHAINS) line $number repeats $name or chain $chain position $position"
  }
  dict set chain_of $name [list $chain $position]
  dict set chain_at $chain,$position $name
}
close $channel
if {[dict size $chain_of] == 0} {
  utl::error FLW 1324 "$::env(SCAN_CHAINS) lists no flip-flop"
}

# Read the ECO's used spares. With no list every spare must be free.
set used [dict create]
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
  source $::env(LAYOUT_SCRIPTS)/read_used_spares.tcl
  set used [read_used_spares $::env(USED_SPARES)]
  set ecos [lsort -unique [lmap entry [dict values $used] { dict get $entry eco }]]
  puts "Spare cells: [dict size $used] used by [expr {[llength $ecos] ? [join $ecos {, }] : "no ECO"}]\
        in $::env(USED_SPARES)"
} else {
  puts "Spare cells: no used spare list, every spare judged free"
}

# Read the registers that the ECO's patch changes: the fourth field of each
# root line
set served [dict create]
set patch ""
if {[info exists ::env(ECO_PATCH)] && $::env(ECO_PATCH) ne ""} {
  set patch $::env(ECO_PATCH)
  if {![file readable $patch]} {
    utl::error FLW 1326 "the patch table $patch is not readable"
  }
  set channel [open $patch]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set fields [split $line \t]
    set kind [lindex $fields 0]
    if {[string match "#*" $line]} {
      continue
    } elseif {$kind eq "root" && [llength $fields] == 4 && [lindex $fields 3] ne ""} {
      dict set served [lindex $fields 3] 0
    } elseif {$kind in {boundary rewire} && [llength $fields] == 4} {
      continue
    } elseif {$kind eq "gate" && [llength $fields] >= 4} {
      continue
    } else {
      close $channel
      utl::error FLW 1326 "$patch line $number is not a root, boundary, gate or rewire line: $line"
    }
  }
  close $channel
  if {[dict size $served] == 0} {
    utl::error FLW 1326 "$patch has no root line, so it names no changed register"
  }
}

# List the planned cells of each group with their masters
set plan [dict create]
for {set group 0} {$group < $group_count} {incr group} {
  set prefix [format "spare_g%02d" $group]
  set cells [dict create ${prefix}_tie_logic TIELOx1 ${prefix}_tie_flop TIELOx1]
  set position 0
  foreach cell $spare_cells {
    dict set cells [format "%s_%s_%d" $prefix [string tolower $cell] $position] $cell
    incr position
  }
  for {set k 0} {$k < $spare_flops} {incr k} {
    dict set cells ${prefix}_flop_$k SDFHx1
  }
  dict set plan $prefix $cells
}
set group_size [expr {[llength $spare_cells] + $spare_flops + 2}]

# Hold the used list to the plan. Only logic cells can be used: the ECO
# stage maps onto nothing else, and the check has no rule for a used
# flip-flop or tie.
dict for {name entry} $used {
  set cell [dict get $entry cell]
  if {![regexp {^(spare_g[0-9]+)_} $name -> group] || ![dict exists $plan $group]
      || ![dict exists [dict get $plan $group] $name]} {
    fault used_list $name "the used list names $name, which no group plans"
    dict unset used $name
  } elseif {[dict get $plan $group $name] in {TIELOx1 SDFHx1}} {
    fault used_list $name "the used list names $name, a [dict get $plan $group $name], not a logic cell"
    dict unset used $name
  } elseif {[dict get $plan $group $name] ne $cell} {
    fault used_list $name "the used list calls $name a $cell, the plan a [dict get $plan $group $name]"
  }
}

# Hold the record to the plan
dict for {group cells} $plan {
  if {![dict exists $recorded_groups $group]} {
    fault record $group "$group has no group line in the sites file"
  } elseif {[lindex [dict get $recorded_groups $group] 0] ni $units} {
    fault record $group "$group serves [lindex [dict get $recorded_groups $group] 0], not one of $units"
  }
}
foreach group [dict keys $recorded_groups] {
  if {![dict exists $plan $group]} {
    fault record $group "the sites file records $group, beyond the $group_count groups of the settings"
  }
}
foreach name [dict keys $sites] {
  if {![regexp {^(spare_g[0-9]+)_} $name -> group] || ![dict exists $plan $group]
      || ![dict exists [dict get $plan $group] $name]} {
    fault record $name "the sites file records $name, which no group plans"
  }
}

# Find every spare instance, planned or not
set found [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_g* $name]} {
    dict set found $name $inst
  }
}

# Judge each planned cell: present, its master, LOCKED at its recorded site,
# dont_touch unless a flip-flop. FIRM is not enough, because the flow holds
# cells FIRM for a step and frees them after it, and a DEF read back gives
# FIRM for every FIXED cell.
set complete {}
set fixed 0
dict for {group cells} $plan {
  set whole 1
  dict for {name cell} $cells {
    if {![dict exists $found $name]} {
      fault missing $name "$name is missing"
      set whole 0
      continue
    }
    set inst [dict get $found $name]
    dict unset found $name
    set master [[$inst getMaster] getName]
    if {$master ne "${cell}_ASAP7_75t_$flavour"} {
      fault master $name "$name is a $master, not ${cell}_ASAP7_75t_$flavour"
      set whole 0
    }
    if {![dict exists $sites $name]} {
      fault record $name "$name has no recorded site"
      set whole 0
      continue
    }
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    lassign [dict get $sites $name] site_x site_y
    if {$status ne "LOCKED"} {
      fault status $name "$name is $status, not LOCKED"
      set whole 0
    }
    if {$x != $site_x || $y != $site_y} {
      fault site $name [format "%s is at (%.3f, %.3f), recorded at (%.3f, %.3f)" $name \
                          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
                          [expr {double($site_x) / $dbu}] [expr {double($site_y) / $dbu}]]
      set whole 0
    }
    if {$status eq "LOCKED" && $x == $site_x && $y == $site_y} {
      incr fixed
    }
    if {$cell ne "SDFHx1" && ![$inst isDoNotTouch]} {
      fault dont_touch $name "$name[expr {[dict exists $used $name] ? " (used)" : ""}] has lost dont_touch"
    }
  }
  if {$whole && [dict exists $recorded_groups $group]} {
    lappend complete $group
  }
}
dict for {name inst} $found {
  fault extra $name "$name ([[$inst getMaster] getName]) belongs to no planned group"
}

# Output pins on a net
proc output_pins {net} {
  set pins {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Follow a pin's net back to its source through cells that match one of the
# patterns. Returns the source as {port name} or {pin inst/pin}, or
# {open ...} or {drivers ...}, with the cells passed and the inverter count.
proc trace_back {iterm patterns} {
  set passed {}
  set inverters 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list open "no net" $passed $inverters]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $passed $inverters]
      }
    }
    set drivers [output_pins $net]
    if {[llength $drivers] != 1} {
      return [list drivers "[llength $drivers] drivers on [$net getName]" $passed $inverters]
    }
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set through 0
    foreach pattern $patterns {
      if {[string match $pattern $master]} {
        set through 1
      }
    }
    if {!$through} {
      return [list pin "[$inst getName]/[[$driver getMTerm] getName]" $passed $inverters]
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      return [list pin "[$inst getName]/[[$driver getMTerm] getName]" $passed $inverters]
    }
    lappend passed [$inst getName]
    if {[string match INV* $master]} {
      incr inverters
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list open "more than 64 cells deep" $passed $inverters]
}

# Whether a net is driven by a tie cell alone
proc tied {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set drivers [output_pins $net]
  return [expr {[llength $drivers] == 1 && [string match TIE* [[[[lindex $drivers 0] getInst] getMaster] getName]]}]
}

# Whether a net reaches a pin of an instance, or an output port, through
# buffers and an even count of inverters
proc reaches {net inst_name pin_name port_name} {
  set queue [list [list $net 0]]
  set visited [dict create]
  for {set index 0} {$index < [llength $queue] && $index < 256} {incr index} {
    lassign [lindex $queue $index] net inverters
    if {$net eq "NULL" || [dict exists $visited [$net getId],$inverters]} {
      continue
    }
    dict set visited [$net getId],$inverters 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port_name && [$bterm getIoType] eq "OUTPUT" && $inverters == 0} {
        return 1
      }
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[$inst getName] eq $inst_name && [[$pin getMTerm] getName] eq $pin_name && $inverters == 0} {
        return 1
      }
      if {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [list [$output getNet] [expr {([string match INV* $master] + $inverters) % 2}]]
          }
        }
      }
    }
  }
  return 0
}

# Name of a pin's net, or "no net"
proc net_name {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "no net" : [string map {\\ {}} [$net getName]]}]
}

# Check the logic cells: a free cell has every input on a tie cell and every
# output open, a used cell has each pin on the net that the list gives and
# every other input on the group's logic tie, and the logic tie's net is
# kept from repair
set logic_count 0
set used_count 0
dict for {group cells} $plan {
  set tie [$block findInst ${group}_tie_logic]
  set tie_net "NULL"
  if {$tie ne "NULL"} {
    set tie_net [[$tie findITerm L] getNet]
    if {$tie_net eq "NULL" || ![$tie_net isDoNotTouch]} {
      fault dont_touch ${group}_tie_logic "${group}_tie_logic/L is not on a dont_touch net"
    }
  }
  dict for {name cell} $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $cell in {TIELOx1 SDFHx1}} {
      continue
    }
    incr logic_count

    if {[dict exists $used $name]} {
      incr used_count
      set listed [dict get $used $name pins]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
          continue
        }
        if {[dict exists $listed $pin]} {
          set want [string map {\\ {}} [dict get $listed $pin]]
          if {[net_name $iterm] ne $want} {
            fault used_pin $name "$name/$pin is on [net_name $iterm], the used list says $want"
          }
          dict unset listed $pin
        } elseif {[$iterm isOutputSignal]} {
          fault used_pin $name "$name/$pin, an output, is not in the used list"
        } elseif {$tie_net eq "NULL" || [$iterm getNet] ne $tie_net} {
          fault used_pin $name "$name/$pin is on [net_name $iterm], neither listed nor on ${group}_tie_logic"
        }
      }
      foreach pin [dict keys $listed] {
        fault used_list $name "the used list gives $name a pin $pin, which its cell lacks"
      }
      continue
    }

    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && ![tied $net]} {
        fault input $name "$name/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not a tie cell"
      }
      if {[$iterm isOutputSignal] && $net ne "NULL"
          && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        set loads [lmap bterm [$net getBTerms] { $bterm getName }]
        foreach other [$net getITerms] {
          if {$other ne $iterm} {
            lappend loads "[[$other getInst] getName]/[[$other getMTerm] getName]"
          }
        }
        fault output $name "$name/$pin drives [$net getName] to [join $loads {, }]"
      }
    }
  }
}

# Check the flip-flops: D on a tie, CLK on the ungated clock, SE on
# scan_en through buffers, SI and QN where the chain file puts them
set flop_count 0
set clock_depths {}
set enable_depths {}
dict for {group cells} $plan {
  dict for {name cell} $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $cell ne "SDFHx1"} {
      continue
    }
    incr flop_count
    if {[$inst findITerm D] eq "NULL" || ![tied [[$inst findITerm D] getNet]]} {
      fault data $name "$name/D is not on a tie cell"
    }

    lassign [trace_back [$inst findITerm CLK] {BUF* INV* HB*}] kind source passed inverters
    if {$kind ne "port" || $source ne "clk"} {
      fault clock $name "$name/CLK comes from $source through [llength $passed] clock cells, not from clk"
    } elseif {$inverters % 2} {
      fault clock $name "$name/CLK is inverted by $inverters inverters"
    } else {
      lappend clock_depths [llength $passed]
    }

    # Accept inverter pairs on scan_en and in the chains: repair rebuffers
    # with them as well as with buffers
    lassign [trace_back [$inst findITerm SE] {BUF* HB* INV*}] kind source passed inverters
    if {$kind ne "port" || $source ne "scan_en"} {
      fault scan_enable $name "$name/SE comes from $source through [llength $passed] buffers, not from scan_en"
    } elseif {$inverters % 2} {
      fault scan_enable $name "$name/SE is inverted by $inverters inverters"
    } else {
      lappend enable_depths [llength $passed]
    }

    if {![dict exists $chain_of $name]} {
      fault chain $name "$name is in no chain"
      continue
    }
    lassign [dict get $chain_of $name] chain position
    set previous [expr {$position == 0 ? "scan_in\[$chain\]" : \
                        ([dict exists $chain_at $chain,[expr {$position - 1}]] ? \
                           "[dict get $chain_at $chain,[expr {$position - 1}]]/QN" : "a missing position")}]
    lassign [trace_back [$inst findITerm SI] {BUF* HB* INV*}] kind source passed inverters
    if {($position == 0 && ($kind ne "port" || $source ne $previous))
        || ($position > 0 && ($kind ne "pin" || $source ne $previous))} {
      fault chain $name "$name/SI comes from $source, not $previous (chain $chain position $position)"
    } elseif {$inverters % 2} {
      fault chain $name "$name/SI is inverted by $inverters inverters"
    }
    set next_key $chain,[expr {$position + 1}]
    if {[dict exists $chain_at $next_key]} {
      if {![reaches [[$inst findITerm QN] getNet] [dict get $chain_at $next_key] SI ""]} {
        fault chain $name "$name/QN does not reach [dict get $chain_at $next_key]/SI (chain $chain position $position)"
      }
    } elseif {![reaches [[$inst findITerm QN] getNet] "" "" "scan_out\[$chain\]"]} {
      fault chain $name "$name/QN, last of chain $chain, does not reach scan_out\[$chain\]"
    }
  }
}
puts [format "Spare cells: %d groups of %d cells planned, %d complete, %d cells LOCKED at their sites,\
              %d logic cells (%d used) and %d flip-flops judged" \
        [dict size $plan] $group_size [llength $complete] $fixed $logic_count $used_count $flop_count]
if {[llength $clock_depths] > 0} {
  puts [format "Spare cells: flip-flop clocks %d to %d cells from clk, none gated" \
          [tcl::mathfunc::min {*}$clock_depths] [tcl::mathfunc::max {*}$clock_depths]]
}
if {[llength $enable_depths] > 0} {
  puts [format "Spare cells: flip-flop shift enables %d to %d cells from scan_en" \
          [tcl::mathfunc::min {*}$enable_depths] [tcl::mathfunc::max {*}$enable_depths]]
}

# Find the centre of each complete group from its cells as placed, and hold
# it to the recorded centre
set centres [dict create]
foreach group $complete {
  set sum_x 0.0
  set sum_y 0.0
  foreach name [dict keys [dict get $plan $group]] {
    set box [[$block findInst $name] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set centre_x [expr {$sum_x / $group_size}]
  set centre_y [expr {$sum_y / $group_size}]
  dict set centres $group [list $centre_x $centre_y]
  lassign [dict get $recorded_groups $group] unit recorded_x recorded_y
  if {abs($centre_x - $recorded_x) > 0.002 || abs($centre_y - $recorded_y) > 0.002} {
    fault record $group [format "%s centre (%.3f, %.3f) differs from its record (%.3f, %.3f)" \
                           $group $centre_x $centre_y $recorded_x $recorded_y]
  }
}

# Measure the reach of each register set to the nearest complete group:
# the four units, the configuration unit, and the registers that the ECO's
# patch changes. The configuration unit has no groups of its own and its
# counters lie in the north-west, outside the units' regions.
set sets [concat $units config]
if {$patch ne ""} {
  lappend sets served
}
set counts [dict create]
set farthest [dict create]
foreach register_set $sets {
  dict set counts $register_set 0
  dict set farthest $register_set [list -1.0 "" ""]
}
set beyond 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set member {}
  foreach candidate [concat $units config] {
    if {[string match "u_${candidate}.*" $name] || [string match "u_${candidate}/*" $name]} {
      lappend member $candidate
    }
  }
  if {[dict exists $served $name]} {
    lappend member served
    dict set served $name 1
  }
  if {[llength $member] == 0} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set nearest 1e9
  set nearest_group "none"
  dict for {group centre} $centres {
    lassign $centre centre_x centre_y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_group $group
    }
  }
  foreach register_set $member {
    dict incr counts $register_set
    if {$nearest > [lindex [dict get $farthest $register_set] 0]} {
      dict set farthest $register_set [list $nearest $name $nearest_group]
    }
  }
  if {$nearest > $reach_limit} {
    incr beyond
    fault reach $name [expr {$nearest_group eq "none" ? "$name has no complete group" : \
                               [format "%s at (%.2f, %.2f) lies %.2f um from %s" $name $x $y $nearest $nearest_group]}]
  }
}
dict for {name seen} $served {
  if {!$seen} {
    fault served $name "$name, which $patch changes, is not a register of the layout"
  }
}

# Report the farthest register of each set
set worst [list -1.0 "" ""]
foreach register_set $sets {
  lassign [dict get $farthest $register_set] distance name group
  if {[dict get $counts $register_set] == 0} {
    fault unit $register_set [expr {$register_set eq "served" ? "no register that $patch names found" : \
                                      "no register of u_$register_set found"}]
    continue
  }
  if {$group eq "none"} {
    puts [format "Spare reach: %-9s %5d registers, no complete group" $register_set [dict get $counts $register_set]]
  } else {
    puts [format "Spare reach: %-9s %5d registers, farthest %.2f um (%s to %s)" \
            $register_set [dict get $counts $register_set] $distance $name $group]
  }
  if {$distance > [lindex $worst 0]} {
    set worst [list $distance $name $group]
  }
}
if {$patch eq ""} {
  puts "Spare reach: served    no patch table given, so no set of ECO registers"
} else {
  puts "Spare reach: served    the root registers of $patch"
}
if {[dict size $centres] > 0} {
  puts [format "Spare reach: sets %s measured, %d registers beyond %s um, farthest %.2f um (%s)" \
          [join $sets {, }] $beyond $reach_limit {*}[lrange $worst 0 1]]
} else {
  puts "Spare reach: no complete group, every register of [join $sets {, }] at fault"
}

# Report the verdict
dict for {kind count} $shown {
  if {$count > 10} {
    puts "  $kind: [expr {$count - 10}] more not shown"
  }
}
set kinds [lsort -unique $faults]
puts "Spare cell check: [llength $faults] faults[expr {[llength $kinds] ? " ($kinds)" : ""}]"
if {[llength $faults] > 0} {
  utl::error FLW 1320 "the spare cells miss the plan: $kinds"
}
