# Cell name of the hand-off views

# The views carry VIEW_CELL as their cell name, so that one chip library can
# hold the base and the derivative. Rename the design's name in a written
# view where the pattern finds it, and fail unless it is found exactly the
# expected number of times.
proc view_cell {} {
  if {![info exists ::env(VIEW_CELL)] || $::env(VIEW_CELL) eq ""} {
    utl::error FLW 1215 "VIEW_CELL names no cell for the views"
  }
  return $::env(VIEW_CELL)
}

proc rename_view_cell {path pattern expected} {
  set from [[ord::get_db_block] getName]
  set to [view_cell]
  if {$from eq $to} {
    return
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  set pattern [string map [list NAME $from] $pattern]
  set count [regsub -all -line $pattern $text "\\1$to\\2" text]
  if {$count != $expected} {
    utl::error FLW 1216 "$path: found the cell name $from $count times where $expected were expected"
  }
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
  puts "Views: $path renamed from $from to $to ($count places)"
}
