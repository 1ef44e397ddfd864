# Crossing nets at the register files

if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(IN_DB)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the register files
set files {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend files [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $files] != 10} {
  utl::error FLW 1480 "found [llength $files] register files, not 10"
}

# Cut at the west edge, middle and east edge of every file
set cuts {}
foreach file $files {
  lassign $file lx ly ux uy
  lappend cuts $lx [expr {($lx + $ux) / 2}] $ux
}
set cuts [lsort -integer -unique $cuts]
puts "Crossings: [llength $files] register files, [llength $cuts] cuts"

# Locate the pins of every signal net. A file pin is put on the file's
# nearer edge, so that the cut on that edge leaves out the nets that end
# there. Clock nets are left out: those with a register or clock gate clock
# pin on them and those to the files' rclk and wclk pins.
set spans {}
set clock_roots {}
set gated_clocks 0
set file_clocks 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set xs {}
  set on_file 0
  set clock_sink 0
  set file_clock 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set mterm [$iterm getMTerm]
    if {![$inst isPlaced]} {
      utl::error FLW 1481 "[$inst getName] on net [$net getName] is not placed"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[[$inst getMaster] isBlock]} {
      set on_file 1
      set pin [$iterm getBBox]
      set x [expr {[$pin xMin] + [$pin xMax] < 2 * $x ? [$box xMin] : [$box xMax]}]
      set file_clock [expr {$file_clock || [string match *clk [$mterm getName]]}]
    } elseif {[$mterm getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
      set clock_sink 1
    }
    lappend xs $x
  }
  foreach bterm [$net getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
      utl::error FLW 1482 "port [$bterm getName] on net [$net getName] has no pin shape"
    }
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }

  if {$clock_sink && [llength [$net getBTerms]] > 0} {
    lappend clock_roots [$net getName]
  } elseif {$clock_sink || [$net getSigType] eq "CLOCK"} {
    incr gated_clocks
  } elseif {$file_clock} {
    incr file_clocks
  } elseif {[llength $xs] > 1} {
    lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] $on_file]
  }
}
puts "Crossings: [llength $spans] signal nets located, clock nets left out:\
  [join $clock_roots {, }], $gated_clocks gated, $file_clocks to the files"

# Read the M4 and M6 tracks inside the core
foreach name {M4 M6} {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    utl::error FLW 1483 "the layout has no $name track grid"
  }
  set tracks($name) {}
  foreach y [$grid getGridY] {
    if {$y >= [$core yMin] && $y <= [$core yMax]} {
      lappend tracks($name) $y
    }
  }
  if {[llength $tracks($name)] == 0} {
    utl::error FLW 1483 "the $name track grid has no tracks in the core"
  }
  set half_width($name) [expr {[$layer getWidth] / 2}]
}

# Collect the supply shapes on M4 and M6, via landings included
set supply_shapes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      foreach box [expr {[$wire isVia] ? [$wire getViaBoxes] : [list $wire]}] {
        set name [[$box getTechLayer] getName]
        if {$name in {M4 M6}} {
          lappend supply_shapes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
}
puts "Crossings: [llength $supply_shapes] supply shapes on M4 and M6"

# Count the crossing nets and the usable tracks at every cut. Over a file
# only M6 is open. A track is closed where a wire of the default width on
# it would touch a supply shape.
proc in_spans {y spans} {
  foreach span $spans {
    if {[lindex $span 0] <= $y && $y <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

set limit_pct [expr {[info exists ::env(CROSSING_LIMIT_PCT)] ? $::env(CROSSING_LIMIT_PCT) : 60}]
if {![string is double -strict $limit_pct] || $limit_pct <= 0 || $limit_pct > 100} {
  utl::error FLW 1485 "CROSSING_LIMIT_PCT must be a share of the tracks above 0 and up to 100, not '$limit_pct'"
}
set rows {}
set worst {}
foreach x $cuts {
  set total 0
  set file_nets 0
  foreach span $spans {
    lassign $span west east on_file
    if {$west < $x && $east > $x} {
      incr total
      incr file_nets $on_file
    }
  }

  set covering {}
  foreach file $files {
    lassign $file lx ly ux uy
    if {$lx <= $x && $x <= $ux} {
      lappend covering [list $ly $uy]
    }
  }
  set count [dict create M4 0 M6 0 file 0 closed 0]
  foreach name {M4 M6} {
    set shapes {}
    foreach shape $supply_shapes {
      lassign $shape layer lx ly ux uy
      if {$layer eq $name && $lx <= $x && $x <= $ux} {
        lappend shapes [list [expr {$ly - $half_width($name)}] [expr {$uy + $half_width($name)}]]
      }
    }
    foreach y $tracks($name) {
      set over_file [in_spans $y $covering]
      if {$over_file && $name eq "M4"} {
        continue
      }
      dict incr count [expr {[in_spans $y $shapes] ? "closed" : ($over_file ? "file" : $name)}]
    }
  }
  set usable [expr {[dict get $count M4] + [dict get $count M6] + [dict get $count file]}]
  set allowed [expr {int($usable * $limit_pct / 100)}]
  if {$allowed == 0} {
    utl::error FLW 1483 "no usable track crosses x = [expr {double($x) / $dbu}] um"
  }
  set ratio [expr {double($total) / $allowed}]
  lappend rows [list [format %.3f [expr {double($x) / $dbu}]] $total $file_nets [expr {$total - $file_nets}] \
    [dict get $count M4] [dict get $count M6] [dict get $count file] [dict get $count closed] $allowed [format %.3f $ratio]]
  if {$worst eq "" || $ratio > [lindex $worst end]} {
    set worst [lindex $rows end]
  }
}

# Report the table
set header [list x_um crossing file_nets other_nets channel_m4 channel_m6 file_m6 closed_by_supply limit_${limit_pct}pct ratio]
set out [open $::env(OUT_TSV) w]
puts $out [join $header \t]
puts [format "%9s %8s %9s %10s %10s %10s %7s %16s %11s %6s" {*}$header]
set closed {}
foreach row $rows {
  puts $out [join $row \t]
  puts [format "%9s %8d %9d %10d %10d %10d %7d %16d %11d %6s" {*}$row]
  if {[lindex $row 7] > 0} {
    lappend closed [lindex $row 0]
  }
}
close $out
if {[llength $closed] > 0} {
  puts "Crossings: supply shapes close M4 or M6 tracks at x = [join $closed {, }] um, left out of the usable tracks"
}
lassign $worst x total - - m4 m6 file_m6 - allowed ratio
puts "Crossings: worst cut x = $x um, $total nets against $allowed ($limit_pct% of [expr {$m4 + $m6 + $file_m6}] tracks), ratio $ratio"

# Stop on an over-full cut unless only a report is wanted
set report_only [expr {[info exists ::env(CROSSING_REPORT_ONLY)] && $::env(CROSSING_REPORT_ONLY) eq "1"}]
if {$ratio > 1 && !$report_only} {
  utl::error FLW 1484 "the cut at x = $x um carries $total crossing nets, more than $allowed ($limit_pct% of its tracks)"
}
