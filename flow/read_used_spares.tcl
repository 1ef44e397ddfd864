# Used spare list reader

# Read an ECO's list of used spares into a dict of spare name to eco, gate,
# cell and pins (a dict of pin to net). Any line that is neither a comment nor
# a used spare, and any spare or pin named twice, stops the caller.
proc read_used_spares {path} {
  if {![file readable $path]} {
    utl::error FLW 1325 "the used spare list $path is not readable"
  }
  set used [dict create]
  set channel [open $path]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[string match "#*" $line]} {
      continue
    }
    set fields [split $line \t]
    lassign $fields name eco gate cell
    if {[llength $fields] < 5 || ![regexp {^spare_g[0-9]+_[a-z0-9_]+$} $name]
        || ![regexp {^[a-z][a-z0-9_]*$} $eco] || ![regexp {^\S+$} $gate] || ![regexp {^[A-Za-z0-9]+$} $cell]} {
      close $channel
      utl::error FLW 1325 "$path line $number is not spare, ECO, gate, cell and pins: $line"
    }
    if {[dict exists $used $name]} {
      close $channel
      utl::error FLW 1325 "$path line $number names $name a second time"
    }
    set pins [dict create]
    foreach field [lrange $fields 4 end] {
      if {![regexp {^([A-Za-z0-9_]+)=(\S+)$} $field -> pin net] || [dict exists $pins $pin]} {
        close $channel
        utl::error FLW 1325 "$path line $number has an unreadable or repeated pin: $field"
      }
      dict set pins $pin $net
    }
    dict set used $name [dict create eco $eco gate $gate cell $cell pins $pins]
  }
  close $channel
  return $used
}
