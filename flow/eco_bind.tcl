# Spare cell binding of a metal-only ECO

source $::env(LAYOUT_SCRIPTS)/settings.tcl
if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(IN_DB)
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco $::env(ECO_NAME)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set report [open $out_dir/bind_report.txt w]
set spare_types [lsort -unique [setting SPARE_CELLS]]
set spare_suffix _ASAP7_75t_[setting SPARE_FLAVOUR]

proc note {text} {
  puts "eco_bind: $text"
  puts $::report $text
}

# Find an instance by its netlist name, whose brackets the database may escape
proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Snapshot the cells and their pins before any edit
proc snapshot {} {
  set cells [dict create]
  set pins [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    dict set cells $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
                            [$inst getPlacementStatus] [$inst isDoNotTouch]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      dict set pins $name/[[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  set nets [dict create]
  foreach net [$::block getNets] {
    dict set nets [$net getName] [$net isDoNotTouch]
  }
  return [list $cells $pins $nets]
}
lassign [snapshot] cells_before pins_before nets_before
note "database: [dict size $cells_before] cells, [dict size $nets_before] nets"

# Read the patch tables
set patch_files $::env(PATCH)
set gates [dict create]
set gate_order {}
set rewires [dict create]
set roots {}
set drivers [dict create]
set loads [dict create]
foreach patch_file $patch_files {
  set channel [open $patch_file]
  set number 0
  set rewired_here [dict create]
  while {[gets $channel line] >= 0} {
    incr number
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set where "$patch_file line $number"
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      root {
        if {[llength $fields] != 4} {
          utl::error FLW 1440 "$where: a root line has instance, pin and register: $line"
        }
        lassign $fields - name pin register
        set inst [find_instance $name]
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [find_instance $register] eq "NULL"} {
          utl::error FLW 1441 "$where: no pin $name/$pin or no register $register in the database"
        }
        lappend roots [$inst findITerm $pin]
      }
      boundary {
        if {[llength $fields] != 4 || [lindex $fields 3] ni {same inverted}} {
          utl::error FLW 1440 "$where: a boundary line has net, signal and same or inverted: $line"
        }
        if {[$block findNet [lindex $fields 1]] eq "NULL"} {
          utl::error FLW 1442 "$where: no net [lindex $fields 1] in the database"
        }
      }
      gate {
        if {[llength $fields] < 4} {
          utl::error FLW 1440 "$where: a gate line has an id, a cell type and pins: $line"
        }
        lassign $fields - id type
        if {[dict exists $gates $id]} {
          utl::error FLW 1443 "$where: gate $id given twice"
        }
        if {$type ni $spare_types} {
          utl::error FLW 1444 "$where: gate $id is a $type, which no spare group holds ($spare_types)"
        }
        set master [$db findMaster $type$spare_suffix]
        if {$master eq "NULL"} {
          utl::error FLW 1444 "$where: no master $type$spare_suffix"
        }
        set connections [dict create]
        set outputs {}
        foreach field [lrange $fields 3 end] {
          if {![regexp {^([A-Za-z0-9_]+)=((base|new):(\S+))$} $field -> pin spec kind name]} {
            utl::error FLW 1440 "$where: gate $id has an unparsed pin $field"
          }
          set mterm [$master findMTerm $pin]
          if {$mterm eq "NULL" || [$mterm getSigType] ne "SIGNAL" || [dict exists $connections $pin]} {
            utl::error FLW 1445 "$where: gate $id names pin $pin of $type twice or where it has none"
          }
          dict set connections $pin $spec
          if {[$mterm getIoType] eq "OUTPUT"} {
            if {$kind ne "new"} {
              utl::error FLW 1446 "$where: gate $id drives the existing net $name"
            }
            dict lappend drivers $name "$id/$pin"
            lappend outputs $pin
          } else {
            dict lappend loads $spec [list gate $id $pin]
          }
        }
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"
              && ![dict exists $connections [$mterm getName]]} {
            utl::error FLW 1445 "$where: gate $id leaves its output [$mterm getName] out"
          }
        }
        dict set gates $id [list $type $connections $outputs]
        lappend gate_order $id
      }
      rewire {
        if {[llength $fields] != 4 || ![regexp {^(base|new):(\S+)$} [lindex $fields 3] -> kind name]} {
          utl::error FLW 1440 "$where: a rewire line has instance, pin and net: $line"
        }
        lassign $fields - name pin spec
        set inst [find_instance $name]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
        if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
          utl::error FLW 1447 "$where: $name/$pin is not an input pin of the database"
        }
        if {[string match spare_g* [$inst getName]]} {
          utl::error FLW 1447 "$where: $name/$pin belongs to a spare cell, which only a gate line can use"
        }
        set key [pin_name $iterm]
        if {[dict exists $rewired_here $key]} {
          utl::error FLW 1448 "$where: $key rewired twice"
        }
        if {[dict exists $rewires $key]} {
          note "$where: $key moves to $spec in place of [lindex [dict get $rewires $key] 1]"
          set old_spec [lindex [dict get $rewires $key] 1]
          dict set loads $old_spec [lsearch -all -inline -not -exact [dict get $loads $old_spec] [list pin $key]]
        }
        dict set rewired_here $key 1
        dict set rewires $key [list $iterm $spec]
        dict lappend loads $spec [list pin $key]
      }
      default {
        utl::error FLW 1440 "$where: unknown line kind [lindex $fields 0]"
      }
    }
  }
  close $channel
}
if {[dict size $gates] == 0} {
  utl::error FLW 1449 "the patch $patch_files has no gate"
}

# Hold every net of the patch to its rules: an existing net must exist, a
# new one needs one driver and a load, and its database name must be free
dict for {spec users} $loads {
  lassign [split $spec :] kind name
  if {$kind eq "base" && [$block findNet $name] eq "NULL"} {
    utl::error FLW 1442 "no net $name in the database, read by [join [lmap user $users { join [lrange $user 1 end] / }] {, }]"
  }
  if {$kind eq "new" && ![dict exists $drivers $name]} {
    utl::error FLW 1450 "new net $name has no driver, read by [join [lmap user $users { join [lrange $user 1 end] / }] {, }]"
  }
}
dict for {name outputs} $drivers {
  if {[llength $outputs] != 1} {
    utl::error FLW 1450 "new net $name has [llength $outputs] drivers: [join $outputs {, }]"
  }
  if {![dict exists $loads new:$name] || [llength [dict get $loads new:$name]] == 0} {
    utl::error FLW 1450 "new net $name, driven by [lindex $outputs 0], drives nothing"
  }
  if {[$block findNet ${eco}_$name] ne "NULL"} {
    utl::error FLW 1451 "the database already has a net ${eco}_$name"
  }
}
note "patch $patch_files: [llength $roots] roots, [dict size $gates] gates, [dict size $rewires] rewired pins,\
      [dict size $drivers] new nets"

# Read the spare sites, the group centres and the reach
set reach [setting SPARE_REACH]
set group_centres [dict create]
set sites {}
set channel [open $::env(SPARE_SITES)]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  set fields [split $line \t]
  if {[lindex $fields 0] eq "#group" && [llength $fields] == 5
      && [string is double -strict [lindex $fields 3]] && [string is double -strict [lindex $fields 4]]} {
    set group [lindex $fields 1]
    if {![string match spare_* $group]} {
      set group spare_$group
    }
    dict set group_centres $group [lrange $fields 3 4]
  } elseif {[llength $fields] == 3 && [string is integer -strict [lindex $fields 1]]
            && [string is integer -strict [lindex $fields 2]]} {
    lappend sites [lindex $fields 0]
  } else {
    utl::error FLW 1452 "$::env(SPARE_SITES) line $number is not a site or a group: $line"
  }
}
close $channel

# Read the spares that earlier ECOs took
set taken [dict create]
if {[info exists ::env(TAKEN_SPARES)]} {
  foreach used_file $::env(TAKEN_SPARES) {
    set channel [open $used_file]
    while {[gets $channel line] >= 0} {
      if {$line eq "" || [string index $line 0] eq "#"} {
        continue
      }
      set fields [split $line \t]
      if {[llength $fields] < 5} {
        utl::error FLW 1453 "$used_file: unparsed line $line"
      }
      dict set taken [lindex $fields 0] [lindex $fields 1]
    }
    close $channel
  }
}

# Gather the free spares of each type. A spare is free when every input is
# on its group's logic tie and its output is open, so a spare that an
# unlisted edit used is never taken.
set free [dict create]
set spare_centre [dict create]
set tie_nets [dict create]
foreach name $sites {
  if {![regexp {^(spare_g[0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> group lower]} {
    continue
  }
  set type [lsearch -inline -exact -nocase $spare_types $lower]
  if {$type eq ""} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "$type$spare_suffix" || ![dict exists $group_centres $group]} {
    utl::error FLW 1454 "spare $name of $::env(SPARE_SITES) is missing, not a $type$spare_suffix or in no group"
  }
  if {![dict exists $tie_nets $group]} {
    set tie [$block findInst ${group}_tie_logic]
    if {$tie eq "NULL" || [[$tie findITerm L] getNet] eq "NULL"} {
      utl::error FLW 1454 "group $group has no logic tie"
    }
    dict set tie_nets $group [[$tie findITerm L] getNet]
  }
  set unused 1
  foreach iterm [$inst getITerms] {
    if {([$iterm isInputSignal] && [$iterm getNet] ne [dict get $tie_nets $group])
        || ([$iterm isOutputSignal] && [$iterm getNet] ne "NULL")} {
      set unused 0
    }
  }
  if {[dict exists $taken $name]} {
    continue
  }
  if {!$unused} {
    note "spare $name is connected but no used list names it, so it is left alone"
    continue
  }
  set box [$inst getBBox]
  dict set spare_centre $name [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  dict lappend free $type $name
}
note "spares: [llength $sites] sites in [dict size $group_centres] groups, [dict size $taken] taken by earlier ECOs,\
      reach $reach um"

# Aim each gate at the mean of the existing pins it will meet: the drivers
# of its existing inputs, and the rewired loads reached through its output,
# through other new gates as well
proc placed_point {object} {
  if {[string match *dbBTerm* $object]} {
    lassign [$object getFirstPinLocation] found x y
  } else {
    lassign [$object getAvgXY] found x y
  }
  return [expr {$found ? [list $x $y] : {}}]
}
proc net_drivers {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend points [placed_point $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend points [placed_point $bterm]
    }
  }
  return $points
}
proc reached_loads {id visited} {
  upvar $visited seen
  set points {}
  lassign [dict get $::gates $id] type connections outputs
  foreach pin $outputs {
    foreach load [dict get $::loads [dict get $connections $pin]] {
      lassign $load kind name
      if {$kind eq "pin"} {
        lappend points [placed_point [lindex [dict get $::rewires $name] 0]]
      } elseif {![dict exists $seen $name]} {
        dict set seen $name 1
        lappend points {*}[reached_loads $name seen]
      }
    }
  }
  return $points
}
set targets [dict create]
foreach id $gate_order {
  lassign [dict get $gates $id] type connections outputs
  set points {}
  dict for {pin spec} $connections {
    if {[string match base:* $spec] && $pin ni $outputs} {
      lappend points {*}[net_drivers [$block findNet [string range $spec 5 end]]]
    }
  }
  set seen [dict create $id 1]
  lappend points {*}[reached_loads $id seen]
  set points [lsearch -all -inline -not -exact $points {}]
  if {[llength $points] == 0} {
    utl::error FLW 1455 "gate $id meets no placed pin of the database, so it has no place to aim at"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  dict set targets $id [list [expr {$sum_x / [llength $points] / $dbu}] [expr {$sum_y / [llength $points] / $dbu}] \
                          [llength $points]]
}

# Bind the gates greedily: of the gates still unbound, the one whose nearest
# free spare is closest binds first. Ties go to the earlier gate of the
# patch and the earlier spare of the sites file. Distances are Manhattan,
# to the spare's centre, and only groups whose centre lies within the reach
# of the target offer spares.
proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
set binding [dict create]
set unbound $gate_order
while {[llength $unbound] > 0} {
  set best {}
  foreach id $unbound {
    set type [lindex [dict get $gates $id] 0]
    set target [lrange [dict get $targets $id] 0 1]
    set nearest {}
    foreach spare [expr {[dict exists $free $type] ? [dict get $free $type] : {}}] {
      regexp {^(spare_g[0-9]+)_} $spare -> group
      set group_distance [manhattan $target [dict get $group_centres $group]]
      if {$group_distance > $reach} {
        continue
      }
      set distance [manhattan $target [dict get $spare_centre $spare]]
      if {$nearest eq "" || $distance < [lindex $nearest 1]} {
        set nearest [list $spare $distance $group_distance]
      }
    }
    if {$nearest eq ""} {
      set within {}
      dict for {group centre} $group_centres {
        if {[manhattan $target $centre] <= $reach} {
          lappend within $group
        }
      }
      utl::error FLW 1456 [format "gate %s (%s) at (%.2f, %.2f) has no free %s spare in the groups within %s um: %s" \
                             $id $type {*}$target $type $reach [expr {[llength $within] ? [join $within {, }] : "none"}]]
    }
    if {$best eq "" || [lindex $nearest 1] < [lindex $best 2]} {
      set best [list $id {*}$nearest]
    }
  }
  lassign $best id spare distance group_distance
  set type [lindex [dict get $gates $id] 0]
  dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $spare]
  dict set binding $id $spare
  set unbound [lsearch -all -inline -not -exact $unbound $id]
  lassign [dict get $targets $id] target_x target_y count
  note [format "bound %-14s %-8s to %-24s %6.2f um from (%.2f, %.2f), the mean of %d pins; group centre %.2f um" \
          $id $type $spare $distance $target_x $target_y $count $group_distance]
}

# Resolve the nets, creating the new ones
set nets [dict create]
dict for {name outputs} $drivers {
  dict set nets new:$name [odb::dbNet_create $block ${eco}_$name]
}
foreach spec [dict keys $loads] {
  if {[string match base:* $spec]} {
    dict set nets $spec [$block findNet [string range $spec 5 end]]
  }
}

# Plan every pin move as pin, old net, new net
set moves {}
dict for {id spare} $binding {
  set inst [$block findInst $spare]
  lassign [dict get $gates $id] type connections
  dict for {pin spec} $connections {
    set iterm [$inst findITerm $pin]
    lappend moves [list $iterm [$iterm getNet] [dict get $nets $spec]]
  }
}
dict for {key entry} $rewires {
  lassign $entry iterm spec
  lappend moves [list $iterm [$iterm getNet] [dict get $nets $spec]]
}

# Lift dont_touch from each cell and net that a move edits, and only them.
# The database refuses to connect or disconnect a pin of either.
set lifted {}
foreach move $moves {
  lassign $move iterm old_net new_net
  foreach object [list [$iterm getInst] $old_net $new_net] {
    if {$object ne "NULL" && [$object isDoNotTouch] && [lsearch -exact $lifted $object] < 0} {
      $object setDoNotTouch 0
      lappend lifted $object
    }
  }
}
note "dont_touch lifted from [llength $lifted]: [join [lmap object $lifted { $object getName }] {, }]"

# Move the pins
set added [dict create]
set removed [dict create]
foreach move $moves {
  lassign $move iterm old_net new_net
  if {$old_net eq $new_net} {
    utl::error FLW 1457 "[pin_name $iterm] is on [$new_net getName] already"
  }
  if {$old_net ne "NULL"} {
    $iterm disconnect
    dict lappend removed [$old_net getName] [pin_name $iterm]
  }
  $iterm connect $new_net
  dict lappend added [$new_net getName] [pin_name $iterm]
}

# Set dont_touch again on exactly what was lifted
foreach object $lifted {
  $object setDoNotTouch 1
}

# Hold the result to the snapshot: no cell created, removed, moved,
# resized or re-flagged, and no pin moved that the plan does not move
lassign [snapshot] cells_after pins_after nets_after
set expected [dict create]
foreach move $moves {
  lassign $move iterm old_net new_net
  dict set expected [pin_name $iterm] [$new_net getName]
}
set faults {}
if {[dict size $cells_after] != [dict size $cells_before]} {
  lappend faults "[dict size $cells_before] cells before, [dict size $cells_after] after"
}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend faults "$name is gone"
  } elseif {[dict get $cells_after $name] ne $state} {
    lappend faults "$name was {$state}, is {[dict get $cells_after $name]}"
  }
}
dict for {pin net} $pins_after {
  set before [expr {[dict exists $pins_before $pin] ? [dict get $pins_before $pin] : "(no pin)"}]
  if {[dict exists $expected $pin]} {
    if {$net ne [dict get $expected $pin]} {
      lappend faults "$pin is on $net, planned for [dict get $expected $pin]"
    }
  } elseif {$net ne $before} {
    lappend faults "$pin moved from $before to $net"
  }
}
dict for {name flag} $nets_before {
  if {![dict exists $nets_after $name] || [dict get $nets_after $name] != $flag} {
    lappend faults "net $name is gone or its dont_touch changed"
  }
}
if {[dict size $nets_after] != [dict size $nets_before] + [dict size $drivers]} {
  lappend faults "[dict size $nets_before] nets before and [dict size $drivers] new, [dict size $nets_after] after"
}
foreach fault [lrange $faults 0 19] {
  note "fault: $fault"
}
if {[llength $faults] > 0} {
  utl::error FLW 1458 "the rewired database differs from its input beyond the pin moves: [llength $faults] faults"
}
note "cells: [dict size $cells_after], each with its master, location, orientation, status and dont_touch as read"
note "pins moved: [llength $moves], no other pin changed"

# Write the used spares, with every pin off the logic tie
set channel [open $out_dir/used_spares.tsv w]
puts $channel "# Spare cells used by ECO $eco: instance, ECO, gate, cell type and pins off the logic tie"
dict for {id spare} $binding {
  set inst [$block findInst $spare]
  regexp {^(spare_g[0-9]+)_} $spare -> group
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && $net ne "NULL" && $net ne [dict get $tie_nets $group]} {
      lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  puts $channel [join [list $spare $eco $id [lindex [dict get $gates $id] 0] {*}$pins] \t]
}
close $channel

# Write the changed nets, new ones first
set channel [open $out_dir/changed_nets.tsv w]
puts $channel "# Nets whose pins ECO $eco changed: net, new or touched, pins added, pins removed"
set changed [lsort -unique [concat [dict keys $added] [dict keys $removed]]]
set new_names [lmap name [dict keys $drivers] { string cat ${eco}_ $name }]
note "nets changed: [llength $changed] ([llength $new_names] new)"
foreach kind {new touched} {
  foreach name $changed {
    if {($kind eq "new") != ([lsearch -exact $new_names $name] >= 0)} {
      continue
    }
    set pins_added [expr {[dict exists $added $name] ? [dict get $added $name] : {}}]
    set pins_removed [expr {[dict exists $removed $name] ? [dict get $removed $name] : {}}]
    puts $channel [join [list $name $kind [join $pins_added " "] [join $pins_removed " "]] \t]
    note [format "  %-22s %-7s +%-3d -%d" $name $kind [llength $pins_added] [llength $pins_removed]]
  }
}
close $channel

# Write the database and its DEF
write_db $out_dir/rewired.odb
write_def $out_dir/rewired.def
note "wrote $out_dir/rewired.odb, rewired.def, used_spares.tsv and changed_nets.tsv"
close $report
