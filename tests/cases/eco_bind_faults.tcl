# Spare binding on bad patches and bad edits

# Each bad patch is the small patch with one line added or changed, and
# must stop the binding with its own message. Then the binding must fail
# when no group is within reach, pass on the small patch itself, and fail
# when a cell moves or an unplanned pin changes during its edit.
read_db $::env(IN_DB)
set block [ord::get_db_block]
set case_dir $::env(CASE_DIR)/eco_bind_faults
file mkdir $case_dir
set failures 0
set passes 0

proc stop {text} {
  puts "eco_bind_faults: FAIL, $text"
  exit 1
}

# Find a register by the RTL signal that synthesis names it after
proc find_register {signal} {
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string equal -length [string length $signal] $name $signal]
        && [string index $name [string length $signal]] in {{} $}} {
      return $inst
    }
  }
  stop "no register of $signal in the base layout"
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  stop "[$inst getName] drives no net"
}

# Take the patch's inputs from the two low bits of the reply command
set signal_a {u_config.reply_command[0]}
set register_a_inst [find_register $signal_a]
set register_a [$register_a_inst getName]
set output_a [output_of $register_a_inst]
set net_a [[$output_a getNet] getName]
set polarity_a [expr {[[$output_a getMTerm] getName] eq "QN" ? "inverted" : "same"}]
set net_b [[[output_of [find_register {u_config.reply_command[1]}]] getNet] getName]

# Rewire the nearest logic cell with inputs A1 and B and output Y, both
# inputs on nets, since the pin_dropped case takes A1 off its net
lassign [$register_a_inst getLocation] register_x register_y
set cell ""
set best ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]] || [$master findMTerm Q] ne "NULL"} {
    continue
  }
  set wired 1
  foreach pin {A1 B Y} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      set wired 0
      break
    }
  }
  if {!$wired || ![[$inst findITerm A1] isInputSignal] || ![[$inst findITerm B] isInputSignal]
      || ![[$inst findITerm Y] isOutputSignal]} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
  if {$best eq "" || $distance < $best || ($distance == $best && [string compare [$inst getName] $cell] < 0)} {
    set best $distance
    set cell [$inst getName]
  }
}
if {$cell eq ""} {
  stop "no logic cell with pins A1, B and Y in the base layout"
}

# Take a spare inverter from the sites file
set spare ""
set channel [open $::env(SPARE_SITES)]
while {[gets $channel line] >= 0} {
  if {[regexp {^(spare_g[0-9]+_invx1_[0-9]+)\t} $line -> spare]} {
    break
  }
}
close $channel
if {$spare eq ""} {
  stop "no INVx1 spare in $::env(SPARE_SITES)"
}

# Fill in the small patch
set channel [open tests/cases/eco_bind_patch.tsv]
set good_lines [split [string trim [subst -nocommands -nobackslashes [read $channel]]] \n]
close $channel
puts "eco_bind_faults: patch on $net_a ($signal_a, $polarity_a) and $net_b, rewiring $cell/B\
      ([[[$block findInst $cell] getMaster] getName], [format %.2f [expr {double($best) / [$block getDbUnitsPerMicron]}]] um from $register_a)"

proc judge {name code message} {
  if {[string match *$code* $message]} {
    puts "eco_bind_faults: $name stopped with $code as it must"
    incr ::passes
  } else {
    puts "eco_bind_faults: FAIL, $name gave [expr {$message eq "" ? "no error" : $message}], not $code"
    incr ::failures
  }
}

proc run_binding {name patch_lines} {
  set patch $::case_dir/$name.tsv
  set channel [open $patch w]
  puts $channel [join $patch_lines \n]
  close $channel
  set ::env(PATCH) $patch
  set ::env(ECO_NAME) $name
  set ::env(OUT_DIR) $::case_dir/$name
  set message ""
  catch {uplevel #0 [list source $::env(LAYOUT_SCRIPTS)/eco_bind.tcl]} message
  return $message
}

# Run the bad patches, each of which stops before any edit
set cases {
  unknown_kind    FLW-1440 {append cell\tcommand_any\tNAND2x1}
  unparsed_pin    FLW-1440 {replace 4 gate\tcommand_none\tINVx1\tA:new:command_any\tY=new:command_none}
  missing_net     FLW-1442 {replace 3 gate\tcommand_any\tNAND2x1\tA=base:no_such_net\tB=base:$net_a\tY=new:command_any}
  no_spare_type   FLW-1444 {replace 4 gate\tcommand_none\tINVx2\tA=new:command_any\tY=new:command_none}
  missing_output  FLW-1445 {replace 4 gate\tcommand_none\tINVx1\tA=new:command_any}
  existing_output FLW-1446 {replace 4 gate\tcommand_none\tINVx1\tA=new:command_any\tY=base:$net_a}
  output_rewired  FLW-1447 {append rewire\t$cell\tY\tnew:command_none}
  no_such_pin     FLW-1447 {append rewire\t$cell\tQ\tnew:command_none}
  spare_rewired   FLW-1447 {append rewire\t$spare\tA\tnew:command_none}
  pin_twice       FLW-1448 {append rewire\t$cell\tB\tnew:command_any}
  two_drivers     FLW-1450 {append gate\textra\tINVx1\tA=base:$net_a\tY=new:command_any}
  no_driver       FLW-1450 {replace 5 rewire\t$cell\tB\tnew:nothing}
  dangling        FLW-1450 {append gate\tlonely\tINVx1\tA=base:$net_a\tY=new:lonely}
}
foreach {name code edit} $cases {
  lassign $edit how first second
  set lines $good_lines
  if {$how eq "append"} {
    lappend lines [subst -nocommands $first]
  } else {
    lset lines $first [subst -nocommands $second]
  }
  judge $name $code [run_binding $name $lines]
}

# Bind with a reach of 1 um, which no group centre lies within
set ::env(SPARE_REACH) 1
judge out_of_reach FLW-1456 [run_binding out_of_reach $good_lines]
unset ::env(SPARE_REACH)

# Bind the small patch itself
set message [run_binding small $good_lines]
set used [llength [lsearch -all -not [split [string trim [read [set channel [open $case_dir/small/used_spares.tsv]]]] \n] #*]]
close $channel
if {$message eq "" && $used == 2 && [$block findNet small_command_none] ne "NULL"} {
  puts "eco_bind_faults: small patch bound, 2 spares used"
  incr passes
} else {
  puts "eco_bind_faults: FAIL, the small patch gave [expr {$message eq "" ? "$used used spares" : $message}]"
  incr failures
}

# Move a filler cell one site east once the edit has begun
set case_fill ""
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    set case_fill $inst
    break
  }
}
proc move_fill {args} {
  lassign [$::case_fill getLocation] x y
  $::case_fill setLocation [expr {$x + 54}] $y
  trace remove variable ::lifted write move_fill
}
trace add variable ::lifted write move_fill
judge cell_moved FLW-1458 [run_binding cell_moved $good_lines]

# Take a pin off its net that the patch does not name, once the edit has
# begun. The earlier cases may have taken the NAND2x1 spares within reach,
# so an AND2x2 serves.
set lines $good_lines
lset lines 3 "gate\tcommand_any\tAND2x2\tA=base:$net_b\tB=base:$net_a\tY=new:command_any"
set case_pin [[$block findInst $cell] findITerm A1]
proc drop_pin {args} {
  $::case_pin disconnect
  trace remove variable ::lifted write drop_pin
}
trace add variable ::lifted write drop_pin
judge pin_dropped FLW-1458 [run_binding pin_dropped $lines]

puts "eco_bind_faults: $passes passed, $failures failed"
if {$failures > 0} {
  puts "eco_bind_faults: FAIL"
  exit 1
}
puts "eco_bind_faults: PASS, every bad patch and edit stopped the binding and the small patch bound"
exit 0
