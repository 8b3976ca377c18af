# Before the clock tree of the two-lane slice

source [file join $::env(WSG_ROOT) flow cts_before.tcl]

# Registers held in place
# The legalization after the tree and after timing repair moved registers
# from the edge of their area by up to 3.6 um, out of the area the floorplan
# gives them. Every register therefore stays where placement put it until
# the tree's repairs are done, and only the new and resized cells move.
set ::held_registers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend ::held_registers $inst
    }
}
puts "cts: [llength $::held_registers] registers held in place"
