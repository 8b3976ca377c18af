# Slot 1's bank 4 and slot 2's bank 0 of the two-lane slice swap places, so
# two stripes each hold a bank of the other's slot

source [file join [file dirname [info script]] read_layout.tcl]
set first [$block findInst u_lane_0.g_second_slot.u_bank_4.u_ram]
set second [$block findInst u_lane_1.u_bank_0.u_ram]
set first_place [$first getLocation]
$first setPlacementStatus PLACED
$second setPlacementStatus PLACED
$first setLocation {*}[$second getLocation]
$second setLocation {*}$first_place
$first setPlacementStatus FIRM
$second setPlacementStatus FIRM
write_def $::env(OUT_DEF)
