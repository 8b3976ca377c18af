# Stripe 0's west banks moved 2.16 um east, leaving an untapped column
# beside them

source [file join [file dirname [info script]] read_layout.tcl]
set shift [expr {round(2.16 * [$block getDbUnitsPerMicron])}]
foreach name {u_lane_0.u_bank_0.u_ram u_lane_0.u_bank_2.u_ram} {
  set bank [$block findInst $name]
  lassign [$bank getLocation] x y
  $bank setPlacementStatus PLACED
  $bank setLocation [expr {$x + $shift}] $y
  $bank setPlacementStatus FIRM
}
write_def $::env(OUT_DEF)
