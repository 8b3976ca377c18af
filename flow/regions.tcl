# Placement regions by unit

set block [ord::get_db_block]

proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

proc is_boundary {master} {
    return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
}

# Geometry of the placed macros
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]
set middle_y [expr {($core_bottom + $core_top) / 2}]

set band_bottom $core_bottom
set band_top $core_top
set stripes_left $core_right
set stripes_right $core_left
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
        continue
    }
    set box [$inst getBBox]
    set name [plain_name $inst]
    if {[string match *table* $name]} {
        set table_right [$box xMax]
        set table_bottom [$box yMin]
        continue
    }
    regexp {^u_lane_([0-9]+)\.} $name -> lane
    if {[$inst getOrient] eq "MY"} {
        set stripe_left($lane) [$box xMin]
        set channel_left($lane) [$box xMax]
    } else {
        set channel_right($lane) [$box xMin]
        set stripe_right($lane) [$box xMax]
    }
    if {[$box yMin] < $middle_y} {
        set band_bottom [expr {max($band_bottom, [$box yMax])}]
    } else {
        set band_top [expr {min($band_top, [$box yMin])}]
    }
    set stripes_left [expr {min($stripes_left, [$box xMin])}]
    set stripes_right [expr {max($stripes_right, [$box xMax])}]
}
set lanes [lsort -integer [array names stripe_left]]

# Region boxes
# A lane takes its share of the central band and its channel, north and
# south. The evaluator takes the west end of the band beside the table's pins,
# under lane 0's west banks, ingress and the core reset synchronizer the west
# column just below the band, and the drain's east registers the east column.
# The placer closes a region to every cell outside it, so the boxes leave rows
# for the rest: the west column above the table and below ingress for APB, the
# crossing and the counters, corridors of 1 um beside each lane for the OR tree
# that joins the lanes' drain beats, and 3 um along the pin edges for the port
# buffers. For the same reason the regions only guide global placement and
# are removed after it.
set corridor [ord::microns_to_dbu 1.0]
set ingress_height [ord::microns_to_dbu 12.0]
set pin_margin [ord::microns_to_dbu 3.0]
foreach lane $lanes {
    if {$lane == 0} {
        set band_left $channel_left($lane)
    } else {
        set band_left [expr {$stripe_left($lane) + $corridor}]
    }
    set boxes(lane_$lane) [list \
        [list $band_left $band_bottom [expr {$stripe_right($lane) - $corridor}] $band_top] \
        [list $channel_left($lane) $band_top $channel_right($lane) $core_top] \
        [list $channel_left($lane) $core_bottom $channel_right($lane) $band_bottom]]
}
set boxes(kernel) [list \
    [list $table_right $band_bottom $channel_left(0) $band_top] \
    [list [expr {$core_left + $pin_margin}] $band_bottom $table_right $table_bottom]]
set boxes(ingress) [list [list [expr {$core_left + $pin_margin}] [expr {$band_bottom - $ingress_height}] \
    $stripes_left $band_bottom]]
set boxes(drain) [list [list $stripes_right $band_bottom [expr {$core_right - $pin_margin}] $band_top]]

# Members by name, the first match deciding
# The hazard unit's next-stall logic sits with the evaluator, and each of its
# stall copies with the group that it stalls. The drain's state and bank
# commands feed the head and all sixteen banks, so only its east stream goes
# to the east column.
set patterns {}
foreach lane $lanes {
    lappend patterns lane_$lane "^u_lane_$lane\\." lane_$lane "^rst_n_lane_q\\\[$lane\\\]" \
        lane_$lane "^u_hazard\\.stall_lane_q\\\[$lane\\\]"
}
lappend patterns \
    ingress {^u_ingress\.} ingress {^u_core_reset_sync\.} ingress {^rst_n_ingress_q} \
    ingress {^u_hazard\.stall_ingress_q} \
    kernel {^u_kernel\.} kernel {^u_hazard\.} kernel {^rst_n_(kernel|hazard)_q} \
    drain {^u_drain\.(m_drain_|beat_)}

# Logic by its loads
# Synthesis leaves the logic without module names. Every register, clock
# gate, bank and table is a load of a unit or of none, and a cell of logic
# whose fan-out cone reaches the loads of one unit only joins that unit. The
# drain takes its registers alone, because the logic ahead of them is the OR
# tree that joins the lanes.
set pending {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_boundary $master]} {
        continue
    }
    set name [plain_name $inst]
    set unit ""
    foreach {candidate pattern} $patterns {
        if {[regexp $pattern $name]} {
            set unit $candidate
            break
        }
    }
    if {$unit ne "" && ![$master isBlock]} {
        lappend members($unit) $inst
    }
    if {$unit eq "" || $unit eq "drain"} {
        set unit other
    }
    lappend pending $inst $unit
}
while {[llength $pending]} {
    set next {}
    foreach {inst label} $pending {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK clk}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set source [$driver getInst]
            if {[is_boundary [$source getMaster]]} {
                continue
            }
            set id [$source getId]
            if {[info exists seen($id,$label)]} {
                continue
            }
            set seen($id,$label) 1
            lappend labels($id) $label
            lappend next $source $label
        }
    }
    set pending $next
}

foreach inst [$block getInsts] {
    set id [$inst getId]
    if {[info exists labels($id)] && [llength $labels($id)] == 1 && $labels($id) ne "other"} {
        lappend members($labels($id)) $inst
    }
}

# Regions
proc square_microns {x0 y0 x1 y1} {
    return [expr {[ord::dbu_to_microns [expr {$x1 - $x0}]] * [ord::dbu_to_microns [expr {$y1 - $y0}]]}]
}

foreach unit [lsort [array names boxes]] {
    set region [odb::dbRegion_create $block $unit]
    $region setRegionType INCLUSIVE
    set box_area 0.0
    foreach box $boxes($unit) {
        odb::dbBox_create $region {*}$box
        set box_area [expr {$box_area + [square_microns {*}$box]}]
    }
    set group [odb::dbGroup_create $region $unit]
    set cell_area 0.0
    foreach inst $members($unit) {
        $group addInst $inst
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + [square_microns 0 0 [$master getWidth] [$master getHeight]]}]
    }
    puts [format "regions: %-8s %5d cells, %7.1f um2 in %7.1f um2 (%.0f%%)" \
        $unit [llength $members($unit)] $cell_area $box_area [expr {100.0 * $cell_area / $box_area}]]
}
