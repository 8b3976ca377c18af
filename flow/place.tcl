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

# Scan chains by location
set scan_stitch [file join $::env(WSG_ROOT) flow scan_stitch.tcl]
if {[file exists $scan_stitch]} {
    source $scan_stitch
}
