# The stream pin nearest the middle of the kernel table moved onto M4 at the
# same height, where the macro blocks its way east

source [file join [file dirname [info script]] read_layout.tcl]
set dbu [$block getDbUnitsPerMicron]
set box [[$block findInst u_kernel.u_table.u_ram] getBBox]
set middle [expr {([$box yMin] + [$box yMax]) / 2}]
set best ""
foreach bterm [$block getBTerms] {
  if {![string match s_axis_* [$bterm getName]]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] placed x y
  if {$best eq "" || abs($y - $middle) < $distance} {
    set best [$bterm getName]
    set distance [expr {abs($y - $middle)}]
    set best_y $y
  }
}
place_pin -pin_name $best -layer M4 -location [list 0 [expr {double($best_y) / $dbu}]] -force_to_die_boundary
write_def $::env(OUT_DEF)
