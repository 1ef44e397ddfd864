# Spliced wiring of a metal-only ECO

source $::env(LAYOUT_SCRIPTS)/eco_corners.tcl
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set eco $::env(ECO_NAME)
set report [open $::env(OUT_REPORT) w]

# Record each cell's master, place, orientation, status and dont_touch
proc cell_states {} {
  set states [dict create]
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
                                       [$inst getPlacementStatus] [$inst isDoNotTouch]]
  }
  return $states
}

proc note {text} {
  puts "eco_apply: $text"
  puts $::report $text
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {\\ {}} $name]]
  }
  return $net
}

# Read the changed nets
set changed [dict create]
set channel [open $::env(CHANGED_NETS)]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 4 || [lindex $fields 1] ni {new touched}} {
    utl::error FLW 1460 "$::env(CHANGED_NETS) line $number is not net, new or touched, added and removed pins: $line"
  }
  set net [find_net [lindex $fields 0]]
  if {$net eq "NULL"} {
    utl::error FLW 1461 "$::env(CHANGED_NETS) line $number: no net [lindex $fields 0] in the database"
  }
  dict set changed [$net getName] [list $net [lindex $fields 1]]
}
close $channel

# Keep the used spares and their logic ties dont_touch
set channel [open $::env(USED_SPARES)]
set used 0
while {[gets $channel line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set spare [lindex [split $line \t] 0]
  set inst [$block findInst $spare]
  if {$inst eq "NULL" || ![regexp {^(spare_g[0-9]+)_} $spare -> group]} {
    utl::error FLW 1465 "$::env(USED_SPARES) names $spare, which is no spare of the database"
  }
  set tie_net [[[$block findInst ${group}_tie_logic] findITerm L] getNet]
  foreach object [list $inst $tie_net] {
    if {![$object isDoNotTouch]} {
      note "dont_touch set again on [$object getName]"
      $object setDoNotTouch 1
    }
  }
  incr used
}
close $channel
note "used spares: $used, each dont_touch with its logic tie"
set cells_before [cell_states]

# Split the NETS section of the spliced DEF into words
set channel [open $::env(SPLICED_DEF)]
set text [read $channel]
close $channel
set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text]
if {$start < 0 || $end < $start} {
  utl::error FLW 1462 "$::env(SPLICED_DEF) has no NETS section"
}
set section [string range $text $start $end]
set words [regexp -all -inline {\S+} [string map {( " ( " ) " ) " ; " ; "} $section]]
set count [lindex $words 1]
set words [lrange $words 3 end]

# Parse each net into paths of steps: a layer, then points, vias and
# rectangles in the order given. No changed net may reach M7 or above.
set high_layers {M7 M8 M9 Pad}
proc parse_failure {net text} {
  utl::error FLW 1463 "$::env(SPLICED_DEF): net $net: $text"
}
proc via_layers {via} {
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}
set wiring [dict create]
set index 0
set total [llength $words]
while {$index < $total} {
  if {[lindex $words $index] ne "-"} {
    parse_failure "?" "expected a net at word [lindex $words $index]"
  }
  set name [lindex $words [incr index]]
  set paths {}
  set path {}
  set mode pins
  set last_x ""
  set last_y ""
  while {[incr index] < $total} {
    set word [lindex $words $index]
    if {$word eq ";"} {
      break
    }
    if {$word eq "+"} {
      set keyword [lindex $words [incr index]]
      if {$keyword in {ROUTED NEW}} {
        set mode wire
        set layer [$tech findLayer [lindex $words [incr index]]]
        if {$layer eq "NULL"} {
          parse_failure $name "unknown layer [lindex $words $index]"
        }
        if {[llength $path]} {
          lappend paths $path
        }
        set path [list [list layer $layer]]
      } elseif {$keyword in {FIXED COVER NOSHIELD SHIELD VIRTUAL}} {
        parse_failure $name "$keyword wiring is not taken, only ROUTED"
      } elseif {$keyword eq "NONDEFAULTRULE"} {
        parse_failure $name "the net has a non-default rule, whose widths the wire would lose"
      } else {
        set mode other
      }
      continue
    }
    if {$mode eq "pins" || $mode eq "other"} {
      continue
    }
    switch -- $word {
      NEW {
        lappend paths $path
        set layer [$tech findLayer [lindex $words [incr index]]]
        if {$layer eq "NULL"} {
          parse_failure $name "unknown layer [lindex $words $index]"
        }
        set path [list [list layer $layer]]
        set last_x ""
        set last_y ""
      }
      TAPER {
      }
      TAPERRULE - STYLE - MASK {
        incr index
      }
      ( {
        set values {}
        while {[set value [lindex $words [incr index]]] ne ")"} {
          lappend values $value
          if {$index >= $total} {
            parse_failure $name "unclosed point"
          }
        }
        lassign $values x y ext
        if {$x eq "*"} {
          set x $last_x
        }
        if {$y eq "*"} {
          set y $last_y
        }
        if {![string is integer -strict $x] || ![string is integer -strict $y] || [llength $values] > 3} {
          parse_failure $name "unparsed point ( $values )"
        }
        set last_x $x
        set last_y $y
        lappend path [list point $x $y $ext]
      }
      RECT {
        set values [lrange $words [expr {$index + 2}] [expr {$index + 5}]]
        if {[lindex $words [expr {$index + 1}]] ne "(" || [lindex $words [expr {$index + 6}]] ne ")"} {
          parse_failure $name "unparsed RECT"
        }
        incr index 6
        lappend path [list rect {*}$values]
      }
      default {
        set via [$block findVia $word]
        if {$via ne "NULL"} {
          lappend path [list via $via]
        } elseif {[set via [$tech findVia $word]] ne "NULL"} {
          lappend path [list tech_via $via]
        } else {
          parse_failure $name "unknown word or via $word"
        }
        foreach via_layer [via_layers $via] {
          if {$via_layer in $high_layers} {
            parse_failure $name "via $word reaches $via_layer"
          }
        }
      }
    }
  }
  if {[llength $path]} {
    lappend paths $path
  }
  foreach path $paths {
    set path_layer [[lindex $path 0 1] getName]
    if {$path_layer in $high_layers} {
      parse_failure $name "a path on $path_layer"
    }
  }
  set net [find_net $name]
  if {$net eq "NULL" || ![dict exists $changed [$net getName]]} {
    parse_failure $name "the net is not one of the changed nets of $::env(CHANGED_NETS)"
  }
  if {[dict exists $wiring [$net getName]]} {
    parse_failure $name "given twice"
  }
  # A net whose last load moved away keeps its driver alone and no wire
  if {[llength $paths] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    parse_failure $name "no routed wiring"
  }
  dict set wiring [$net getName] $paths
  incr index
}
if {[dict size $wiring] != $count} {
  utl::error FLW 1464 "$::env(SPLICED_DEF) counts $count nets and holds [dict size $wiring]"
}
foreach name [dict keys $changed] {
  if {![dict exists $wiring $name]} {
    utl::error FLW 1464 "$::env(SPLICED_DEF) has no wiring for the changed net $name"
  }
}
note "read [dict size $wiring] nets of wiring from $::env(SPLICED_DEF), none above M6"

# Replace each changed net's wire
set lengths [dict create]
dict for {name paths} $wiring {
  lassign [dict get $changed $name] net kind
  set old_length 0
  if {[$net getWire] ne "NULL"} {
    set old_length [[$net getWire] getLength]
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength $paths] == 0} {
    dict set lengths $name [list $kind $old_length 0]
    continue
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  foreach path $paths {
    foreach step $path {
      switch [lindex $step 0] {
        layer {
          $encoder newPath [lindex $step 1] ROUTED
        }
        point {
          lassign $step - x y ext
          if {$ext eq ""} {
            $encoder addPoint $x $y
          } else {
            $encoder addPoint $x $y $ext
          }
        }
        rect {
          $encoder addRect {*}[lrange $step 1 4]
        }
        via {
          $encoder addVia [lindex $step 1]
        }
        tech_via {
          $encoder addTechVia [lindex $step 1]
        }
      }
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
  dict set lengths $name [list $kind $old_length [$wire getLength]]
}
set dbu [$block getDbUnitsPerMicron]
note "wire length of the changed nets, before and after in um:"
dict for {name entry} $lengths {
  lassign $entry kind old_length new_length
  note [format "  %-22s %-7s %9.3f %9.3f" $name $kind [expr {double($old_length) / $dbu}] [expr {double($new_length) / $dbu}]]
}

# Time the result and check the connectivity of every net by extraction
source $::env(LAYOUT_SCRIPTS)/eco_timing.tcl

# Compare with the base layout's timing
set base [dict create]
set channel [open $::env(BASE_TIMING)]
while {[gets $channel line] >= 0} {
  if {[string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line \t] scope check corner slack endpoint
  dict set base $scope,$check,$corner $slack
}
close $channel
note "worst slack in ps, release database before and ECO after:"
note [format "  %-22s %-11s %-4s %8s %8s  %s" scope check corner before after "endpoint after"]
foreach row $timing {
  lassign $row scope check corner slack endpoint
  set before [expr {[dict exists $base $scope,$check,$corner] ? [dict get $base $scope,$check,$corner] : "-"}]
  note [format "  %-22s %-11s %-4s %8s %8s  %s" $scope $check $corner $before $slack $endpoint]
}

# Check that no slew, capacitance or fanout limit is missed more often than before
foreach row $timing {
  lassign $row scope limit - count
  if {$scope eq "limits" && [dict exists $base limits,$limit,all] && $count > [dict get $base limits,$limit,all]} {
    utl::error FLW 1469 "$count $limit limits missed after the ECO, [dict get $base limits,$limit,all] before"
  }
}

# Check hold on the new links against the margin. A miss is mended by a
# spare hold buffer on the new net, which takes over the missed loads: the
# rewired pins on the failing paths. It is written as a patch for a second
# binding pass.
set margin $::env(HOLD_MARGIN_PS)
set misses [dict create]
foreach link $new_links {
  lassign $link name driver
  set paths [find_timing_paths -through $driver -scene fast -path_delay min -group_path_count 1000 \
               -endpoint_path_count 1 -slack_max $margin]
  foreach path $paths {
    set load ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set net [get_nets -quiet -of_objects $pin]
      if {[get_property $pin direction] eq "input" && $net ne ""
          && [string match ${eco}_* [get_full_name $net]] && ![string match spare_* [get_full_name $pin]]} {
        set load [list [get_full_name $net] [get_full_name $pin]]
      }
    }
    if {$load eq ""} {
      utl::error FLW 1467 "a path through $name misses hold at [get_full_name [get_property $path endpoint]] with no rewired pin on it"
    }
    set slack [get_property $path slack]
    if {![dict exists $misses [lindex $load 1]] || $slack < [lindex [dict get $misses [lindex $load 1]] 1]} {
      dict set misses [lindex $load 1] [list [lindex $load 0] [format %.1f $slack] [get_full_name [get_property $path endpoint]]]
    }
  }
}
set hold_patch $::env(OUT_HOLD_PATCH)
file delete $hold_patch
if {[dict size $misses] == 0} {
  note "hold at fast: every path through a new net has more than $margin ps, no hold buffer needed"
} else {
  set channel [open $hold_patch w]
  puts $channel "# Hold buffers of ECO $eco, written by the apply step for a second binding pass"
  set buffers [dict create]
  dict for {load entry} $misses {
    lassign $entry name slack endpoint
    if {![dict exists $buffers $name]} {
      dict set buffers $name hold[expr {[dict size $buffers] + 1}]
      puts $channel [join [list gate [dict get $buffers $name] HB1xp67 A=new:[string range $name [string length ${eco}_] end] \
                             Y=new:[dict get $buffers $name]] \t]
    }
    set slash [string last / $load]
    puts $channel [join [list rewire [string range $load 0 [expr {$slash - 1}]] [string range $load [expr {$slash + 1}] end] \
                           new:[dict get $buffers $name]] \t]
    note "hold miss: $slack ps at $endpoint, load $load of $name moves to [dict get $buffers $name]"
  }
  close $channel
  note "hold buffers: [dict size $buffers] written to $hold_patch"
}

# Hold the cells to their state as read
set cells_after [cell_states]
set changed_cells [dict size [dict filter $cells_after script {name state} {
  expr {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state}
}]]
if {$changed_cells > 0 || [dict size $cells_after] != [dict size $cells_before]} {
  utl::error FLW 1468 "$changed_cells cells differ from the database as read, or the count changed"
}
note "cells: [dict size $cells_after], each with its master, place, orientation, status and dont_touch as read"

# Write the routed database of the ECO's flow variant
write_db $::env(OUT_DB)
note "wrote $::env(OUT_DB)"
close $report
if {[dict size $misses] > 0} {
  utl::error FLW 1466 "[dict size $misses] loads on paths through new nets hold less than $margin ps at fast; bind again with $hold_patch"
}
