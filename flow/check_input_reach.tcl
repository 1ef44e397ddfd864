# Input reach check

if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(IN_DB)
}
source $::env(LAYOUT_SCRIPTS)/settings.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}
set fault_ports {}

proc fault {kind port text} {
  lappend ::faults $kind
  lappend ::fault_ports $port
  puts "  $kind: $text"
}

# Read the limit and the exceptions, each a port and a bound in um or none
set limit [setting INPUT_REACH]
set bounds {}
foreach entry [setting INPUT_REACH_EXCEPTIONS] {
  if {![regexp {^(.+):(none|[0-9]+(?:\.[0-9]+)?)$} $entry -> port bound]} {
    utl::error FLW 1221 "INPUT_REACH_EXCEPTIONS entry $entry is not port:um or port:none"
  }
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
    fault exception $port "the exception names $port, which is not an input port"
  }
  dict set bounds $port $bound
}

# Collect the register, clock gate and macro input pins that a net reaches
# through combinational cells, each as {distance name} from the point x y.
# Clock pins are left out.
proc reached_pins {net x y} {
  set reached {}
  set queue [list $net]
  set visited [dict create [$net getId] 1]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    foreach iterm [[lindex $queue $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
          lassign [$iterm getAvgXY] found pin_x pin_y
          if {!$found} {
            set box [$inst getBBox]
            set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
            set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
            incr ::shapeless
          }
          lappend reached [list [expr {abs($pin_x - $x) + abs($pin_y - $y)}] \
                             "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $visited [$next getId]]} {
          dict set visited [$next getId] 1
          lappend queue $next
        }
      }
    }
  }
  return $reached
}

# Walk each input but the clock from the centre of its pin
set clock_ports {clk}
set judged 0
set shapeless 0
set unbounded {}
set ports [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]]
foreach port $ports {
  set bterm [$block findBTerm $port]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || $port in $clock_ports} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set net [$bterm getNet]
  set reached [expr {$net eq "NULL" ? {} : [lsort -real -index 0 [reached_pins $net $x $y]]}]
  set bound [expr {[dict exists $bounds $port] ? [dict get $bounds $port] : $limit}]
  set line [format "%s: pin at (%.3f, %.3f)" $port [expr {$x / $dbu}] [expr {$y / $dbu}]]
  lassign [lindex $reached 0] near near_pin
  lassign [lindex $reached end] far far_pin
  if {[llength $reached] == 1} {
    append line [format ", 1 pin at %.2f um (%s)" [expr {$far / $dbu}] $far_pin]
  } elseif {[llength $reached] > 1} {
    append line [format ", %d pins, nearest %.2f um (%s), farthest %.2f um (%s)" [llength $reached] \
                   [expr {$near / $dbu}] $near_pin [expr {$far / $dbu}] $far_pin]
  } else {
    append line ", no pins"
  }

  if {$bound eq "none"} {
    puts "$line, no bound"
    lappend unbounded $port
    continue
  }
  puts "$line, bound $bound um"
  incr judged
  if {[llength $reached] == 0} {
    fault unreached $port "$port reaches no register, clock gate or macro"
  } elseif {$far / $dbu > $bound} {
    fault reach $port [format "%s at %.2f um, over %s um" $port [expr {$far / $dbu}] $bound]
  }
}

# Report the verdict
if {$shapeless > 0} {
  puts "Input reach: $shapeless reached pins have no shape and were measured to their cell's centre"
}
set kinds [lsort -unique $faults]
set left_out [concat [lmap port $clock_ports { string cat $port " (clock)" }] [lmap port $unbounded { string cat $port " (no bound)" }]]
puts "Input reach: $judged inputs judged against $limit um or their exception,\
      [llength [lsort -unique $fault_ports]] at fault, not judged: [join $left_out {, }]"
puts "Input reach check: [llength $faults] faults[expr {[llength $kinds] ? " ($kinds)" : ""}]"
if {[llength $faults] > 0} {
  utl::error FLW 1220 "inputs miss the reach rule: $kinds"
}
