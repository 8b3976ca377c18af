# After the clock tree of the two-lane slice

source [file join $::env(WSG_ROOT) flow cts_after.tcl]

# Registers free again
foreach inst $::held_registers {
    $inst setPlacementStatus PLACED
}
