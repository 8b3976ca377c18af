# clk moved over the westmost channel mouth, away from the middle

source [file join [file dirname [info script]] read_layout.tcl]
set dbu [$block getDbUnitsPerMicron]
set west_bank [[$block findInst u_lane_0.u_bank_0.u_ram] getBBox]
set east_bank [[$block findInst u_lane_0.u_bank_1.u_ram] getBBox]
set x [expr {double([$west_bank xMax] + [$east_bank xMin]) / 2 / $dbu}]
set y [expr {double([[$block getDieArea] yMax]) / $dbu}]
place_pin -pin_name clk -layer M5 -location [list $x [expr {$y - 0.096}]] -pin_size {0.024 0.192}
write_def $::env(OUT_DEF)
