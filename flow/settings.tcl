# Flow settings for the check scripts

# Read the exported settings of the flow, which the environment may override.
# Join continued lines first: a list such as SPARE_CELLS spans several.
# The outline's settings file, which OUTLINE names, adds its own.
if {![info exists ::env(OUTLINE)] || $::env(OUTLINE) eq ""} {
  utl::error FLW 1034 "OUTLINE names no outline settings file"
}
set settings {}
foreach settings_file [list $::env(LAYOUT_SCRIPTS)/config.mk $::env(LAYOUT_SCRIPTS)/outline_$::env(OUTLINE).mk] {
  if {![file readable $settings_file]} {
    utl::error FLW 1034 "no settings file $settings_file"
  }
  set config [open $settings_file]
  set joined ""
  while {[gets $config line] >= 0} {
    if {[regexp {^(.*)\\$} $line -> head]} {
      append joined $head " "
      continue
    }
    set line "$joined$line"
    set joined ""
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $config
}

proc setting {name} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {![dict exists $::settings $name]} {
    utl::error FLW 1030 "the flow's settings lack $name"
  }
  return [dict get $::settings $name]
}
