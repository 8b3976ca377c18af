# After global placement

# Scan chains by location
set scan_stitch [file join $::env(WSG_ROOT) flow scan_stitch.tcl]
if {[file exists $scan_stitch]} {
    source $scan_stitch
}
