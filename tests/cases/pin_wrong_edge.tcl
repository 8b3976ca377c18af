# s_axis_tvalid moved from the west edge to the middle of the north edge

source [file join [file dirname [info script]] read_layout.tcl]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set x [expr {([$die xMin] + [$die dx] / 2) / double($dbu)}]
set y [expr {[$die yMax] / double($dbu)}]
place_pin -pin_name s_axis_tvalid -layer M5 -location [list $x [expr {$y - 0.096}]] -pin_size {0.024 0.192}
write_def $::env(OUT_DEF)
