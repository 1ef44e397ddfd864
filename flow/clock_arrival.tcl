# Clock arrival measures

# Corner names of the session
proc corner_names {} {
  return [lmap scene [sta::scenes] { $scene name }]
}

# Rising clock arrival at a pin, midway between early and late, in ps
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 991 "no rising core_clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Clock pins of the scan flip-flops
proc register_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend pins [get_pins "[$inst getName]/CLK"]
    }
  }
  return $pins
}

# Mean register arrival by corner
proc register_mean_arrival {} {
  set pins [register_clock_pins]
  set means {}
  foreach corner [corner_names] {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [clock_arrival $pin $corner]}]
    }
    dict set means $corner [expr {$sum / [llength $pins]}]
  }
  return $means
}

# Lead of the latest register-file clock pin on the registers' mean, by
# corner, in ps
proc macro_lead {register_mean} {
  set leads {}
  dict for {corner mean} $register_mean {
    set latest -1e9
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[sta::is_clock $pin]} {
          set latest [expr {max($latest, [clock_arrival $pin $corner])}]
        }
      }
    }
    dict set leads $corner [expr {$mean - $latest}]
  }
  return $leads
}

# Registers that a port feeds or that feed a port, scan_en aside
proc port_registers {} {
  set names {}
  set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs -no_clocks] { get_name $port }] scan_en]
  foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set names [$inst getName] 1
    }
  }
  foreach inst [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
    set inst [sta::sta_to_db_inst $inst]
    if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
      dict set names [$inst getName] 1
    }
  }
  return [dict keys $names]
}

# Largest distance of a port register's arrival from the mean, by corner
proc port_register_skew {} {
  set register_mean [register_mean_arrival]
  set names [port_registers]
  set worst {}
  dict for {corner mean} $register_mean {
    set far 0.0
    foreach name $names {
      set far [expr {max($far, abs([clock_arrival [get_pins $name/CLK] $corner] - $mean))}]
    }
    dict set worst $corner $far
  }
  puts "Clock tree: [llength $names] registers on port paths"
  return $worst
}

# Stop unless the register files lead the registers' mean by low to high
# ps at the slow corner
proc check_macro_lead {lead low high} {
  if {[dict get $lead slow] < $low || [dict get $lead slow] > $high} {
    utl::error FLW 982 [format "the register-file clocks lead by %.1f ps at the slow corner, not %g to %g ps" \
                          [dict get $lead slow] $low $high]
  }
}

# Stop if a port register strays over limit ps from the mean at any corner
proc check_port_skew {port_skew limit} {
  if {[tcl::mathfunc::max {*}[dict values $port_skew]] > $limit} {
    utl::error FLW 983 "registers on port paths stray over $limit ps from the mean arrival"
  }
}
