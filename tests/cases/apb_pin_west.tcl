# apb_psel moved to the north edge over stripe 0's west bank, off its channel

source [file join [file dirname [info script]] read_layout.tcl]
set die [$block getDieArea]
set y [expr {double([$die yMax]) / [$block getDbUnitsPerMicron]}]
place_pin -pin_name apb_psel -layer M5 -location [list 5.0 [expr {$y - 0.096}]] -pin_size {0.024 0.192}
write_def $::env(OUT_DEF)
