# The kernel table moved 5 um down, away from the north bank row

source [file join [file dirname [info script]] read_layout.tcl]
set table [$block findInst u_kernel.u_table.u_ram]
lassign [$table getLocation] x y
$table setPlacementStatus PLACED
$table setLocation $x [expr {$y - 5 * [$block getDbUnitsPerMicron]}]
$table setPlacementStatus FIRM
write_def $::env(OUT_DEF)
