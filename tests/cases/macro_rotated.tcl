# A grid bank turned upside down in its place, so its pins face away from the channel

source [file join [file dirname [info script]] read_layout.tcl]
set bank [$block findInst u_lane_1.u_bank_2.u_ram]
set before [$bank getBBox]
set x0 [$before xMin]
set y0 [$before yMin]
$bank setPlacementStatus PLACED
$bank setOrient R180
set after [$bank getBBox]
lassign [$bank getLocation] x y
$bank setLocation [expr {$x + $x0 - [$after xMin]}] [expr {$y + $y0 - [$after yMin]}]
$bank setPlacementStatus FIRM
write_def $::env(OUT_DEF)
