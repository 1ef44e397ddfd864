# Flow settings for the check scripts

# Read the exported settings of the flow, which the environment may override
set settings {}
set config [open $::env(LAYOUT_SCRIPTS)/config.mk]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

proc setting {name} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {![dict exists $::settings $name]} {
    utl::error FLW 1030 "the flow's settings lack $name"
  }
  return [dict get $::settings $name]
}
