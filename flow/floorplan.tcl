# After the floorplan

# Scan flops
set scan_insert [file join $::env(WSG_ROOT) flow scan_insert.tcl]
if {[file exists $scan_insert]} {
    source $scan_insert
}
