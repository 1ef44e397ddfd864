# Floorplan plan

# The outline's settings give x positions on a plan of a core PLAN_WIDTH um
# wide. Scale them to the measured core so that the bands keep their share
# of the width.
if {![info exists ::env(PLAN_WIDTH)]} {
  utl::error FLW 1035 "PLAN_WIDTH is not set: the outline's settings file was not read"
}
set ::plan_width [expr {double($::env(PLAN_WIDTH))}]

# A setting of the outline, which the flow exports
proc outline_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 1035 "the outline's settings lack $name"
  }
  return $::env($name)
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Core as {lx ly ux uy} in microns
proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}

# Core x in microns of a position on the plan
proc plan_x {x} {
  lassign [core_box] lx ly ux uy
  return [expr {$lx + $x / $::plan_width * ($ux - $lx)}]
}

# Round down to a grid in microns
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# M5 power straps: a VDD and VSS pair in the free part of every period of
# the M7 reserve, VSS 0.768 um east of VDD, the supply pin pitch of the
# 64x64 register file. Returns the VDD centre of the first pair and the
# period, in microns.
proc m5_straps {} {
  set block [ord::get_db_block]
  set m7 [[[ord::get_db] getTech] findLayer M7]
  set tracks [[$block findTrackGrid $m7] getGridX]
  set pitch [microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
  set origin [microns [lindex $tracks 0]]
  return [list [expr {$origin + 34 * $pitch}] [expr {96 * $pitch}]]
}

# Set the placement status of the registers that the placement scripts put
# on sites of their own, the bit slices and the input registers, and return
# their count
proc set_site_status {status} {
  set block [ord::get_db_block]
  set count 0
  foreach file {bit_slice_sites.tsv port_register_sites.tsv} {
    set sites [open $::env(RESULTS_DIR)/$file]
    while {[gets $sites line] >= 0} {
      set inst [$block findInst [lindex [split $line \t] 0]]
      if {$inst ne "NULL"} {
        $inst setPlacementStatus $status
        incr count
      }
    }
    close $sites
  }
  return $count
}

# Whether a clock gate lies within reach of every register it clocks, so
# that it drives them with no tree behind it
proc gate_drives_directly {gate reach} {
  lassign [$gate getLocation] gate_x gate_y
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      if {[microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]] > $reach} {
        return 0
      }
    }
  }
  return 1
}
