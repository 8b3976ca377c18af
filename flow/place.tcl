# After global placement

# End of the region guides
# The placer keeps a region closed to every cell outside it, and the repair,
# tree and hold buffers from here on join none, so the regions go once the
# cells have their places.
foreach region [[ord::get_db_block] getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# Bank clock gates beside their SRAM's clock pin
# A gate's clock arrives ahead of the registers by its own delay and the
# SRAM's lead, so the gate and its enable register stand in the channel at
# the pin, where the clock tree stage hangs the gate on its own branch.
set block [ord::get_db_block]
set gap [ord::microns_to_dbu 1.0]
set gates 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match *.g_gate.open_q* $name]} {
        set enable_of([string range $name 0 [expr {[string first .g_gate. $name] - 1}]]) $inst
    }
}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || ![string match *u_bank_* [$inst getName]]} {
        continue
    }
    set prefix [string range [$inst getName] 0 [expr {[string first .g_gate. [$inst getName]] - 1}]]
    set ram [$block findInst $prefix.u_ram]
    if {$ram eq "NULL" || ![info exists enable_of($prefix)]} {
        error "place: no SRAM or enable register beside [$inst getName]"
    }
    set enable $enable_of($prefix)
    lassign [[$ram findITerm clk] getAvgXY] found pin_x pin_y
    set box [$ram getBBox]
    set y [expr {min($pin_y, [$box yMax] - $gap)}]
    set gate_width [[$inst getMaster] getWidth]
    set enable_width [[$enable getMaster] getWidth]
    if {[$ram getOrient] eq "MY"} {
        $inst setLocation [expr {$pin_x + $gap}] $y
        $enable setLocation [expr {$pin_x + 2 * $gap + $gate_width}] $y
    } else {
        $inst setLocation [expr {$pin_x - $gap - $gate_width}] $y
        $enable setLocation [expr {$pin_x - 2 * $gap - $gate_width - $enable_width}] $y
    }
    incr gates
}
puts "place: $gates bank clock gates beside their SRAM clock pins"

# Spare cells, which join the scan chains
source [file join $::env(WSG_ROOT) flow spares.tcl]

# Scan chains by location
set scan_stitch [file join $::env(WSG_ROOT) flow scan_stitch.tcl]
if {[file exists $scan_stitch]} {
    source $scan_stitch
}
