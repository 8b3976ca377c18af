# Every stream pin on M4 below the kernel table, as at four lanes

source [file join [file dirname [info script]] read_layout.tcl]
set dbu [$block getDbUnitsPerMicron]
set box [[$block findInst u_kernel.u_table.u_ram] getBBox]
set y [expr {double([$box yMin]) / $dbu - 0.5}]
foreach bterm [$block getBTerms] {
  if {[string match s_axis_* [$bterm getName]]} {
    place_pin -pin_name [$bterm getName] -layer M4 -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y - 0.048}]
  }
}
write_def $::env(OUT_DEF)
