# Cell accounting table

foreach name {IN_DB OUT_TSV OUT_MASTERS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 1300 "account: $name is not set"
  }
}
if {![file readable $::env(IN_DB)]} {
  utl::error FLW 1301 "account: no database $::env(IN_DB)"
}
read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Kinds of master
proc is_physical {master} {
  return [expr {[$master getType] eq "CORE_SPACER" || [$master getType] eq "CORE_WELLTAP"
                || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}
proc is_gate {master} {
  return [string match ICG* [$master getName]]
}
proc is_register {master} {
  return [expr {[$master isSequential] && ![$master isBlock] && ![is_gate $master]}]
}

# Repeaters that a link passes through: any buffer, and the inverters that
# repair inserted, which come in pairs on the scan links
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} {
    return 1
  }
  return [expr {[regexp {^(INV|CKINV)} $master] && [regexp {^(rebuffer|split|hold)} [$inst getName]]}]
}

# Output pin of an instance
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Input pins at the end of a repeater chain, and PORT where it reaches a port
proc chain_sinks {iterm} {
  set sinks {}
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} {
      continue
    }
    set inst [$sink getInst]
    set out [output_pin $inst]
    if {[is_repeater $inst] && $out ne "NULL"} {
      lappend sinks {*}[chain_sinks $out]
    } else {
      lappend sinks $sink
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    lappend sinks PORT
  }
  return $sinks
}

# Driver at the start of a repeater chain into an input pin, and the hold
# buffers on the way. Every inverter is passed too, because the scan stitch
# takes the inverted output of a register where that lies nearer.
proc chain_source {iterm} {
  set holds 0
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list NONE $holds]
    }
    if {[llength [$net getBTerms]] > 0} {
      return [list PORT $holds]
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
        break
      }
    }
    if {$driver eq "NULL"} {
      return [list NONE $holds]
    }
    set inst [$driver getInst]
    if {![is_repeater $inst] && ![regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} {
      return [list $driver $holds]
    }
    if {[string match hold* [$inst getName]]} {
      incr holds
    }
    set iterm NULL
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        set iterm $pin
      }
    }
    if {$iterm eq "NULL"} {
      return [list NONE $holds]
    }
  }
}

# Clock net of a register, or NULL
proc clock_net {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    return NULL
  }
  return [$pin getNet]
}

# Relation of a source driver to a sink register
proc clock_relation {source sink_inst} {
  if {$source eq "PORT"} {
    return port
  }
  if {$source eq "NONE"} {
    return none
  }
  set source_inst [$source getInst]
  if {![is_register [$source_inst getMaster]]} {
    return logic
  }
  if {[clock_net $source_inst] eq [clock_net $sink_inst]} {
    return same
  }
  return different
}

# Class of a sink pin
proc sink_class {sink} {
  if {$sink eq "PORT"} {
    return port
  }
  set master [[$sink getInst] getMaster]
  set pin [[$sink getMTerm] getName]
  if {[$master isBlock]} {
    regsub {\[.*} $pin {} pin
    return macro_$pin
  }
  if {[is_register $master] && $pin eq "SI"} {
    return si
  }
  if {[is_register $master] && $pin eq "D"} {
    return d
  }
  return logic
}

# Register clock pins on the output net of a clock cell
proc register_fanout {inst} {
  set out [output_pin $inst]
  if {$out eq "NULL"} {
    return 0
  }
  set count 0
  foreach sink [[$out getNet] getITerms] {
    if {[$sink isInputSignal] && [is_register [[$sink getInst] getMaster]]} {
      incr count
    }
  }
  return $count
}

# Clock sinks below a clock cell, through the tree buffers, and the number
# of those buffers
proc clock_sinks {inst} {
  set sinks {}
  set buffers 0
  set out [output_pin $inst]
  if {$out eq "NULL"} {
    return [list $sinks $buffers]
  }
  foreach sink [[$out getNet] getITerms] {
    if {![$sink isInputSignal]} {
      continue
    }
    set below [$sink getInst]
    if {[regexp {^(clkbuf_|macro_clock_)} [$below getName]]} {
      lassign [clock_sinks $below] more count
      lappend sinks {*}$more
      incr buffers [expr {$count + 1}]
    } else {
      lappend sinks $sink
    }
  }
  return [list $sinks $buffers]
}

# Registers among clock sinks
proc count_registers {sinks} {
  set count 0
  foreach sink $sinks {
    if {[is_register [[$sink getInst] getMaster]]} {
      incr count
    }
  }
  return $count
}

# Tree level of a clock buffer: depth below its root and the root's kind
proc tree_position {inst} {
  set depth 0
  set root port
  while 1 {
    set pin [$inst findITerm A]
    set net [$pin getNet]
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set above [$driver getInst]
    if {![string match clkbuf_* [$above getName]]} {
      if {[is_gate [$above getMaster]]} {
        set root gate
      }
      break
    }
    set inst $above
    incr depth
  }
  return [list $depth $root]
}

# Origin by instance name and master. The repair steps name their cells by
# prefix, and synthesis names its own cells _N_ or by RTL path, so a name
# that matches no rule is left as logic for the accounting script to check
# against the synthesized netlist.
proc origin {inst} {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[is_physical $master]} {
    return [expr {[string match *TAPCELL* [$master getName]] ? "tap" : "fill"}]
  }
  if {[$master isBlock]} {
    return macro
  }
  if {[is_register $master]} {
    return register
  }
  if {[is_gate $master]} {
    return clock_gate
  }
  foreach {pattern kind} {
    hold* hold rebuffer* setup split* setup remap* remap
    load_slew* electrical wire* electrical max_cap* electrical max_length* electrical fanout* electrical
    input* port_in output* port_out scan_out_buffer_* scan_out
    clkbuf_* tree register_clock_delay* tree_delay macro_clock_* branch
  } {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  if {[string match TIE* [$master getName]]} {
    return tie
  }
  return logic
}

# One row per instance
set out [open $::env(OUT_TSV) w]
puts $out [join {instance master area_um2 origin sink clocks holds level depth fanout buffers} \t]
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set kind [origin $inst]
  set sink -
  set clocks -
  set holds -
  set level -
  set depth -
  set fanout -
  set buffers -

  # Hold buffers: end sink and the clock nets of both registers
  if {$kind eq "hold"} {
    set sinks [chain_sinks [output_pin $inst]]
    if {[llength $sinks] == 0} {
      utl::error FLW 1302 "account: hold buffer [$inst getName] drives nothing"
    }
    set classes [lsort -unique [lmap pin $sinks { sink_class $pin }]]
    foreach class {si d macro_* logic port} {
      set match [lsearch -inline -glob $classes $class]
      if {$match ne ""} {
        set sink $match
        break
      }
    }
    set first [lindex $sinks 0]
    if {$sink in {si d}} {
      foreach pin $sinks {
        if {[sink_class $pin] eq $sink} {
          set first $pin
          break
        }
      }
      set source [lindex [chain_source $first] 0]
      set clocks [clock_relation $source [$first getInst]]
    }
  }

  # Registers: the scan link into SI
  if {$kind eq "register"} {
    set pin [$inst findITerm SI]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      lassign [chain_source $pin] source holds
      set clocks [clock_relation $source $inst]
    } else {
      set clocks none
    }
  }

  # Clock cells: level, registers below and tree buffers below
  if {$kind eq "tree"} {
    lassign [tree_position $inst] depth root
    set fanout [register_fanout $inst]
    set below_tree 0
    foreach pin [[[output_pin $inst] getNet] getITerms] {
      if {[$pin isInputSignal] && ![string match clkbuf_* [[$pin getInst] getName]]} {
        set below_tree 1
      }
    }
    if {$root eq "gate"} {
      set level gate
    } elseif {$depth == 0} {
      set level root
    } elseif {$below_tree} {
      set level leaf
    } else {
      set level trunk
    }
  }
  if {$kind eq "clock_gate"} {
    lassign [clock_sinks $inst] sinks buffers
    set fanout [count_registers $sinks]
    set level register
    foreach pin $sinks {
      if {[[[$pin getInst] getMaster] isBlock]} {
        set level macro
      }
    }
  }

  set name [string map {\\ {}} [$inst getName]]
  puts $out [join [list $name [$master getName] [format %.5f $area] $kind $sink $clocks $holds $level $depth $fanout $buffers] \t]
  dict incr counts $kind
}
close $out

# Write the area of every master in the libraries
set out [open $::env(OUT_MASTERS) w]
puts $out [join {master area_um2} \t]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    puts $out [join [list [$master getName] [format %.5f [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]]] \t]
  }
}
close $out

# Report the counts
dict for {kind count} $counts {
  puts [format "account: %-12s %7d" $kind $count]
}
puts "account: [llength [$block getInsts]] instances written to $::env(OUT_TSV)"
