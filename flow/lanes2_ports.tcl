# Before global placement of the two-lane slice

# Port buffers in the regions
# A region is closed to every cell outside its group, and the APB, drain and
# reset pins stand on region boxes that reach the pin edge. The flow's own
# port buffers come after the regions and join none, so global placement
# pushed them to the free corners of the east column, up to 170 um from
# their pins. Here the ports are buffered first, and each buffer joins the
# region nearest its pin, if one lies within 5 um. The buffers are kept from
# the buffer removal ahead of timing-driven placement and released after it.
set block [ord::get_db_block]
set reach [ord::microns_to_dbu 5.0]

set existing {}
foreach inst [$block getInsts] {
    dict set existing [$inst getId] 1
}
buffer_ports -buffer_cell BUFx3_ASAP7_75t_SL

proc box_distance {box x y} {
    lassign $box x0 y0 x1 y1
    set dx [expr {max($x0 - $x, 0, $x - $x1)}]
    set dy [expr {max($y0 - $y, 0, $y - $y1)}]
    return [expr {hypot($dx, $dy)}]
}

set ::port_buffers {}
set joined 0
foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getId]]} {
        continue
    }
    set port ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]]} {
            set port [lindex [$net getBTerms] 0]
        }
    }
    if {$port eq ""} {
        continue
    }
    lappend ::port_buffers [$inst getName]
    set_dont_touch [get_cells [$inst getName]]

    lassign [$port getFirstPinLocation] placed x y
    set best ""
    set best_distance $reach
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            set distance [box_distance [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $x $y]
            if {$distance <= $best_distance} {
                set best $region
                set best_distance $distance
            }
        }
    }
    if {$best ne ""} {
        [lindex [$best getGroups] 0] addInst $inst
        incr joined
    }
}
puts "ports: [llength $::port_buffers] port buffers, $joined of them in the region at their pin"
