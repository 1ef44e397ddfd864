# Wiring of changed nets

# Read the NETS section of a small DEF into a dict from net name to paths.
# A path is a layer, a taper flag and a list of items: {point x y ?ext?},
# {via name} or {rect dx1 dy1 dx2 dy2}.
proc eco_read_wiring {path} {
  set wiring [dict create]
  set net ""
  set fh [open $path]
  while {[gets $fh line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0 || [string match "#*" [lindex $words 0]]} {
      continue
    }
    switch -- [lindex $words 0] {
      VERSION - DIVIDERCHAR - BUSBITCHARS - DESIGN - UNITS - NETS - END {
        continue
      }
      - {
        set net [lindex $words 1]
        dict set wiring $net {}
        continue
      }
      + {
        if {[lindex $words 1] ne "ROUTED"} {
          close $fh
          error "eco_read_wiring: $path: wiring of $net is not ROUTED: $line"
        }
        set words [lrange $words 2 end]
      }
      NEW {
        set words [lrange $words 1 end]
      }
      default {
        close $fh
        error "eco_read_wiring: $path: unparsed line: $line"
      }
    }
    if {$net eq ""} {
      close $fh
      error "eco_read_wiring: $path: wiring before the first net"
    }
    if {[lindex $words end] eq ";"} {
      set words [lrange $words 0 end-1]
    }
    set layer [lindex $words 0]
    set taper 0
    set at 1
    if {[lindex $words 1] eq "TAPER"} {
      set taper 1
      set at 2
    }
    set items {}
    while {$at < [llength $words]} {
      set word [lindex $words $at]
      if {$word eq "("} {
        set end [lsearch -start $at -exact $words ")"]
        set values [lrange $words [expr {$at + 1}] [expr {$end - 1}]]
        if {[lsearch -exact $values "*"] >= 0} {
          close $fh
          error "eco_read_wiring: $path: a repeated coordinate in $line"
        }
        lappend items [concat point $values]
        set at [expr {$end + 1}]
      } elseif {$word eq "RECT"} {
        lappend items [concat rect [lrange $words [expr {$at + 2}] [expr {$at + 5}]]]
        set at [expr {$at + 7}]
      } else {
        lappend items [list via $word]
        incr at
      }
    }
    dict lappend wiring $net [list $layer $taper $items]
  }
  close $fh
  return $wiring
}

# Replace the wire of a net with the given paths
proc eco_put_wiring {block name paths} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "eco_put_wiring: no net $name"
  }
  set tech [[$block getDataBase] getTech]
  set rule [$net getNonDefaultRule]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path $paths {
    lassign $path layer_name taper items
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "eco_put_wiring: net $name: no layer $layer_name"
    }
    # A net under a rule keeps its rule's width except on tapered paths
    if {$rule ne "NULL" && !$taper} {
      $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
    } else {
      $encoder newPath $layer ROUTED
    }
    foreach item $items {
      set values [lrange $item 1 end]
      switch [lindex $item 0] {
        point {
          $encoder addPoint {*}$values
        }
        rect {
          $encoder addRect {*}$values
        }
        via {
          set via [$tech findVia [lindex $values 0]]
          if {$via ne "NULL"} {
            $encoder addTechVia $via
          } else {
            set via [$block findVia [lindex $values 0]]
            if {$via eq "NULL"} {
              error "eco_put_wiring: net $name: no via [lindex $values 0]"
            }
            $encoder addVia $via
          }
        }
      }
    }
  }
  $encoder end
  return $net
}

# Take the box around the changed nets' wires and pins
proc eco_changed_box {block path margin} {
  set box {}
  set fh [open $path]
  while {[gets $fh line] >= 0} {
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    set name [lindex [split $line "\t"] 0]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      close $fh
      error "eco_changed_box: no net $name"
    }
    set rects {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      lappend rects [$wire getBBox]
    }
    foreach iterm [$net getITerms] {
      lappend rects [$iterm getBBox]
    }
    foreach rect $rects {
      set edges [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      if {$box eq ""} {
        set box $edges
      } else {
        lassign $box x1 y1 x2 y2
        lassign $edges a1 b1 a2 b2
        set box [list [expr {min($x1, $a1)}] [expr {min($y1, $b1)}] [expr {max($x2, $a2)}] [expr {max($y2, $b2)}]]
      }
    }
  }
  close $fh
  lassign $box x1 y1 x2 y2
  return [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}

# Check the rules in a box and return the violation count of the report
proc eco_check_box {block box report} {
  file delete $report
  drt::check_drc -box $box -output_file $report
  if {![file exists $report]} {
    error "eco_check_box: the check wrote no report $report"
  }
  set violations 0
  set fh [open $report]
  set lines 0
  while {[gets $fh line] >= 0} {
    if {[string trim $line] ne ""} {
      incr lines
    }
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $fh
  if {$lines > 0 && $violations == 0} {
    error "eco_check_box: $report has lines but none in the known form"
  }
  return $violations
}
