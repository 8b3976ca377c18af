# The first register whose name matches MOVE put in the place of the first
# that matches TO

source [file join [file dirname [info script]] read_layout.tcl]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![info exists moved] && [string match $::env(MOVE) $name]} {
    set moved $inst
  }
  if {![info exists target] && [string match $::env(TO) $name]} {
    set target $inst
  }
}
if {![info exists moved] || ![info exists target]} {
  error "register_moved: no register matches $::env(MOVE) or $::env(TO)"
}
$moved setLocation {*}[$target getLocation]
write_def $::env(OUT_DEF)
