# Timing view check

set corner $::env(CORNER_NAME)
set faults {}

# Note a fault, printing the first 30
proc fault {kind text} {
  lappend ::faults $kind
  if {[llength $::faults] <= 30} {
    puts "  $kind: $text"
  }
}

# Convert the timer's seconds to ps
proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Load the block at this corner
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(IN_DB)
read_spef $::env(IN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(IN_SPEF)

# Time the block without clock uncertainty. The view leaves it out, and the
# level above applies its own.
set_clock_uncertainty 0 [all_clocks]
puts "Timing view check $corner: block setup WNS [format %.1f [worst_slack -max]] ps,\
      hold WNS [format %.1f [worst_slack -min]] ps without uncertainty"

# Read the view's templates and the tables of each pin
set source [open $::env(VIEW_LIB)]
set view [read $source]
close $source
set templates {}
foreach {whole name body} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{([^\}]*)\}} $view] {
  set axes {}
  foreach axis {1 2} {
    if {[regexp "variable_$axis : (\\w+);" $body -> variable]
        && [regexp "index_$axis\\(\"(\[^\"\]*)\"\\);" $body -> index]} {
      lappend axes [list $variable [split $index ,]]
    }
  }
  dict set templates $name $axes
}
set cell_at [string first "cell (\"" $view]
if {$cell_at < 0 || [dict size $templates] == 0} {
  utl::error FLW 1230 "$::env(VIEW_LIB) has no cell or no table templates"
}
set cell [string range $view $cell_at end]
if {![regexp {^cell \("([^"]+)"\)} $cell -> cell_name] || $cell_name ne $::env(VIEW_CELL)} {
  fault cell_name "the view's cell is [expr {[info exists cell_name] ? $cell_name : "unnamed"}], not $::env(VIEW_CELL)"
}
set marks {}
foreach {whole kind name} [regexp -all -inline -indices {\n\s*(pin|bus|pg_pin)\("([^"]+)"\)\s*\{} $cell] {
  lappend marks [list [string range $cell {*}$kind] [string range $cell {*}$name] [lindex $whole 0] [lindex $whole 1]]
}
lappend marks [list end "" [string length $cell] [string length $cell]]
set view_pins {}
foreach mark [lrange $marks 0 end-1] next [lrange $marks 1 end] {
  lassign $mark kind name start body_start
  if {$kind ne "pin"} {
    continue
  }
  set body [string range $cell $body_start [lindex $next 2]]
  if {![regexp {direction : (\w+);} $body -> direction]} {
    utl::error FLW 1231 "view pin $name has no direction"
  }
  set capacitance ""
  regexp {\n\s*capacitance : ([-0-9.eE]+);} $body -> capacitance

  # Key each table by its check. The earliest output arcs stand in the
  # timing groups with an sdf_cond.
  set arcs {}
  foreach group [lrange [split [string map [list "timing() \{" \x01] $body] \x01] 1 end] {
    if {![regexp {timing_type : (\w+);} $group -> type]} {
      utl::error FLW 1232 "view pin $name has a timing group without a type"
    }
    set kind $type
    if {$type eq "rising_edge"} {
      set kind [expr {[string match "*sdf_cond*" $group] ? "output_min" : "output_max"}]
    }
    foreach {all table template values} [regexp -all -inline {(\w+)\((\w+)\)\s*\{\s*values\(([^)]*)\)} $group] {
      set rows {}
      foreach row [split [string map {\\ "" \n "" " " ""} $values] \"] {
        if {$row ni {"" ","}} {
          lappend rows [split $row ,]
        }
      }
      dict set arcs $kind $table [list $template $rows]
    }
  }
  dict set view_pins $name [list $direction $capacitance $arcs]
}
puts "Timing view check $corner: [dict size $view_pins] pins in [file tail $::env(VIEW_LIB)]"

# Interpolate a table linearly on each axis, beyond its ends too
proc axis_weights {index value} {
  set count [llength $index]
  if {$count == 1} {
    return [list 0 0 0.0]
  }
  set low 0
  while {$low < $count - 2 && $value > [lindex $index [expr {$low + 1}]]} {
    incr low
  }
  set x0 [lindex $index $low]
  set x1 [lindex $index [expr {$low + 1}]]
  return [list $low [expr {$low + 1}] [expr {($value - $x0) / ($x1 - $x0)}]]
}

# Read a table at a point given as {variable value ...}
proc lookup {arc point} {
  lassign $arc template rows
  if {$template eq "scalar"} {
    return [lindex $rows 0 0]
  }
  set axes [dict get $::templates $template]
  lassign [lindex $axes 0] variable index
  lassign [axis_weights $index [dict get $point $variable]] i0 i1 fraction_i
  if {[llength $axes] == 1} {
    set row [lindex $rows 0]
    return [expr {[lindex $row $i0] + $fraction_i * ([lindex $row $i1] - [lindex $row $i0])}]
  }
  lassign [lindex $axes 1] variable index
  lassign [axis_weights $index [dict get $point $variable]] j0 j1 fraction_j
  set values {}
  foreach i [list $i0 $i1] {
    set row [lindex $rows $i]
    lappend values [expr {[lindex $row $j0] + $fraction_j * ([lindex $row $j1] - [lindex $row $j0])}]
  }
  lassign $values low high
  return [expr {$low + $fraction_i * ($high - $low)}]
}

# Find the clk pin's arrival in a clock path, after the pin's driving cell
proc port_arrival {path} {
  set previous ""
  while {$path ne "NULL" && $path ne ""} {
    set pin [$path pin]
    if {[sta::Pin_is_top_level_port $pin]} {
      return [ps [$path arrival]]
    }
    if {$pin eq $previous} {
      break
    }
    set previous $pin
    set path [$path start_path]
  }
  utl::error FLW 1233 "a clock path does not reach the clock port"
}

# Say whether a path starts or ends at a register file, whose view is typical only
proc at_macro {pin} {
  if {[sta::Pin_is_top_level_port $pin]} {
    return 0
  }
  return [get_property [get_cells -of_objects $pin] is_macro]
}

# Walk a data path back to its first pin
proc first_pin {path} {
  set pin ""
  while {$path ne "NULL" && $path ne ""} {
    if {[$path pin] eq $pin} {
      break
    }
    set pin [$path pin]
    set path [$path start_path]
  }
  return $pin
}

# Take the clock edges at the clk pin from the worst setup and hold paths
proc clock_edges {label} {
  set setup_end [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
  set hold_end [lindex [find_timing_paths -path_delay min -group_path_count 1] 0]
  if {$setup_end eq "" || $hold_end eq ""} {
    utl::error FLW 1234 "the block has no timed path"
  }
  set ::clock_early [port_arrival [$setup_end target_clk_path]]
  set ::clock_late [port_arrival [$hold_end target_clk_path]]
  puts [format "Timing view check %s: %s at the pin %.2f ps early, %.2f ps late, slew %.2f and %.2f ps (%s)" \
          $::corner $::clock_name $::clock_early $::clock_late $::clock_slew_early $::clock_slew_late $label]
}

# Read the clk pin's slews
set clock_pin [lindex [get_property [lindex [all_clocks] 0] sources] 0]
set clock_name [get_full_name $clock_pin]
set clock_slew_early [get_property $clock_pin slew_min_rise]
set clock_slew_late [get_property $clock_pin slew_max_rise]

# Block figures of an input at one edge, from its worst paths:
#   setup = capture edge at the clk pin - required time at the input pin
#   hold  = required time at the input pin - capture edge at the clk pin
# The clk edge is taken after the pin's driving cell, where the view starts.
# The required times leave out the reconvergence credit, which the level
# above can't share. Each figure carries a mark for a path that ends at a
# register file.
proc input_figures {port edge} {
  set figures {}
  foreach {delay check} {max setup min hold} {
    set path_end [lindex [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1] 0]
    if {$path_end eq "" || [$path_end is_unconstrained]} {
      continue
    }
    set slack [ps [expr {[$path_end slack] - [$path_end crpr]}]]
    set pin_arrival [ps [[lindex [$path_end points] 0] arrival]]
    set edge_time [ps [$path_end target_clk_time]]
    if {$check eq "setup"} {
      set value [expr {$edge_time + $::clock_early - $slack - $pin_arrival}]
    } else {
      set value [expr {$pin_arrival - $slack - $edge_time - $::clock_late}]
    }
    dict set figures $check [list $value [at_macro [$path_end pin]]]
  }
  return $figures
}

# Block figures of an output at one edge: latest and earliest arrival at the
# output pin, from the launch edge at the clk pin
proc output_figures {port edge} {
  set figures {}
  foreach {delay check clock} [list max output_max $::clock_late min output_min $::clock_early] {
    set path_end [lindex [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1] 0]
    if {$path_end eq "" || [$path_end is_unconstrained]} {
      continue
    }
    set value [expr {[ps [$path_end data_arrival_time]] - $clock}]
    dict set figures $check [list $value [at_macro [first_pin [$path_end path]]]]
  }
  return $figures
}

# Read the top module's ports from the RTL
set source [open $::env(RTL_TOP)]
set rtl [read $source]
close $source
set top [[ord::get_db_block] getName]
if {![regexp "\\nmodule $top\\M(.*?)\\n\\);" $rtl -> header]} {
  utl::error FLW 1235 "$::env(RTL_TOP) has no module $top"
}
set rtl_ports {}
foreach line [split $header \n] {
  set line [string trim [regsub {//.*$} $line ""]]
  if {![regexp {^(input|output|inout)\M(.*)$} $line -> direction rest]} {
    continue
  }
  set rest [string trim [regsub {^\s*(logic|wire|reg|bit)\M} $rest ""]]
  set msb 0
  set lsb 0
  set vector 0
  if {[string index $rest 0] eq "\["} {
    if {![regexp {^\[\s*(\d+)\s*:\s*(\d+)\s*\](.*)$} $rest -> msb lsb rest]} {
      utl::error FLW 1236 "RTL port line not understood: $line"
    }
    set vector 1
  }
  foreach name [split [string trim $rest " ,"] ,] {
    set name [string trim $name]
    if {![regexp {^\w+$} $name]} {
      utl::error FLW 1236 "RTL port line not understood: $line"
    }
    if {!$vector} {
      dict set rtl_ports $name $direction
      continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      dict set rtl_ports "$name\[$bit\]" $direction
    }
  }
}
puts "Timing view check $corner: [dict size $rtl_ports] port bits in module $top of [file tail $::env(RTL_TOP)]"

# Compare the view's pin directions with the RTL
foreach {name direction} $rtl_ports {
  if {![dict exists $view_pins $name]} {
    fault pins "RTL port $name has no pin in the view"
  } elseif {[lindex [dict get $view_pins $name] 0] ne $direction} {
    fault pins "pin $name is [lindex [dict get $view_pins $name] 0] in the view and $direction in the RTL"
  }
}
foreach name [dict keys $view_pins] {
  if {![dict exists $rtl_ports $name]} {
    fault pins "view pin $name is no port of the RTL"
  }
}

# Compare the clock pin's capacitance with the block's clock net
set block_cap [get_property [get_nets -of_objects $clock_pin] capacitance]
set view_cap [lindex [dict get $view_pins $clock_name] 1]
set cap_tolerance [expr {max(0.05, 0.01 * $block_cap)}]
puts [format "Timing view check %s: %s capacitance %.3f fF in the view, %.3f fF in the block" \
        $corner $clock_name $view_cap $block_cap]
if {$view_cap eq "" || abs($view_cap - $block_cap) > $cap_tolerance} {
  fault capacitance "clock pin capacitance $view_cap fF against the block's $block_cap fF"
}

# Compare each arc with the block, port by port and edge by edge. Allow
# 5 ps, because some input arcs of a sound view read up to 3.4 ps off, and
# the faults that the check must show move arcs by 8 ps or more.
set tolerance 5.0
set groups {}
set compared 0
foreach pass {inputs outputs} {
  if {$pass eq "inputs"} {
    clock_edges "inputs, derated"
  } else {
    # Time the outputs without derates. The view's clock-to-output arcs carry
    # none, and the level above derates them as it does its own cells, while
    # the setup and hold arcs keep the block's.
    unset_timing_derate
    clock_edges "outputs, not derated"
  }
  foreach port [all_$pass] {
    set name [get_name $port]
    if {$name eq $clock_name || ![dict exists $view_pins $name]} {
      continue
    }
    set group [regsub {\[\d+\]$} $name ""]
    set arcs [lindex [dict get $view_pins $name] 2]
    set direction [string trimright $pass s]
    if {$direction eq "input"} {
      set checks {setup setup_rising hold hold_rising}
    } else {
      set checks {output_max output_max output_min output_min}
    }
    if {![dict exists $groups $group]} {
      dict set groups $group [dict create direction $direction ports 0]
    }
    dict set groups $group ports [expr {[dict get $groups $group ports] + 1}]
    foreach {edge table_rise} {rise 1 fall 0} {
      if {$direction eq "input"} {
        set block [input_figures $port $edge]
        set tables [expr {$table_rise ? "rise_constraint" : "fall_constraint"}]
      } else {
        set block [output_figures $port $edge]
        set tables [expr {$table_rise ? "cell_rise" : "cell_fall"}]
        set load [get_property [get_nets -of_objects $port] capacitance]
      }
      foreach {check kind} $checks {
        set has_arc [expr {[dict exists $arcs $kind $tables]}]
        set has_path [dict exists $block $check]
        if {!$has_arc && !$has_path} {
          continue
        }
        if {$has_arc != $has_path} {
          fault arcs "$name $edge $check: [expr {$has_arc ? "the view has an arc and the block no path" : "the block has a path and the view no arc"}]"
          continue
        }
        switch $check {
          setup {
            set point [dict create related_pin_transition $clock_slew_early \
                         constrained_pin_transition [get_property $port slew_max_$edge]]
          }
          hold {
            set point [dict create related_pin_transition $clock_slew_late \
                         constrained_pin_transition [get_property $port slew_min_$edge]]
          }
          output_max {
            set point [dict create input_net_transition $clock_slew_late total_output_net_capacitance $load]
          }
          output_min {
            set point [dict create input_net_transition $clock_slew_early total_output_net_capacitance $load]
          }
        }
        set view_value [lookup [dict get $arcs $kind $tables] $point]
        lassign [dict get $block $check] block_value macro
        set difference [expr {$view_value - $block_value}]
        incr compared
        set worse [expr {$check in {setup hold output_max} ? 1 : -1}]
        if {![dict exists $groups $group $check] || $worse * ($block_value - [lindex [dict get $groups $group $check] 1]) > 0} {
          dict set groups $group $check [list $view_value $block_value]
        }
        if {![dict exists $groups $group $check-difference]
            || abs($difference) > abs([dict get $groups $group $check-difference])} {
          dict set groups $group $check-difference $difference
        }
        if {$macro} {
          dict set groups $group estimate 1
        }
        if {abs($difference) > $tolerance} {
          fault arcs [format "%s %s %s: %.2f ps in the view, %.2f ps in the block" $name $edge $check $view_value $block_value]
        }
      }
    }
  }
}

# Report the worst of each group
puts "Timing view check $corner: worst of each group in ps, view / block (largest difference, tolerance $tolerance)"
puts [format "  %-12s %-6s %5s  %-28s %-28s %s" group dir ports "setup or latest output" "hold or earliest output" note]
foreach group [lsort [dict keys $groups]] {
  set entry [dict get $groups $group]
  set line [format "  %-12s %-6s %5d " $group [dict get $entry direction] [dict get $entry ports]]
  set pair [expr {[dict get $entry direction] eq "input" ? {setup hold} : {output_max output_min}}]
  foreach check $pair {
    if {[dict exists $entry $check]} {
      lassign [dict get $entry $check] view_value block_value
      append line [format " %-28s" [format "%.1f / %.1f (%+.1f)" $view_value $block_value [dict get $entry $check-difference]]]
    } else {
      append line [format " %-28s" "no arc, no path"]
    }
  }
  if {[dict exists $entry estimate]} {
    append line " estimate (register file)"
  }
  puts $line
}

set kinds [lsort -unique $faults]
puts "Timing view check $corner: $compared arcs compared, [llength $faults] faults[expr {[llength $kinds] ? " ($kinds)" : ""}]"
if {$compared == 0} {
  utl::error FLW 1237 "no arc of the view was compared"
}
if {[llength $faults] > 0} {
  utl::error FLW 1238 "the timing view $corner disagrees with the block: $kinds"
}
