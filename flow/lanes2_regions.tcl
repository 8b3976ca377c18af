# Placement regions of the two-lane slice by unit

set block [ord::get_db_block]

proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

proc is_boundary {master} {
    return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
}

proc cell_area {inst} {
    set master [$inst getMaster]
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Geometry of the placed macros
# A bank's stripe follows from its lane and bank number, as in the macro
# placement: banks 0 to 3 of lane j are stripe 2j, banks 4 to 7 stripe 2j+1.
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]
set middle_y [expr {($core_bottom + $core_top) / 2}]

set band_bottom $core_bottom
set band_top $core_top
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
    regexp {^u_lane_([0-9]+)\..*u_bank_([0-9]+)\.} $name -> lane bank
    set lanes($lane) 1
    set stripe [expr {2 * $lane + $bank / 4}]
    if {[$inst getOrient] eq "MY"} {
        set stripe_left($stripe) [$box xMin]
        set channel_left($stripe) [$box xMax]
    } else {
        set channel_right($stripe) [$box xMin]
        set stripe_right($stripe) [$box xMax]
    }
    if {[$box yMin] < $middle_y} {
        set band_bottom [expr {max($band_bottom, [$box yMax])}]
    } else {
        set band_top [expr {min($band_top, [$box yMin])}]
    }
    set stripes_right [expr {max($stripes_right, [$box xMax])}]
}
set lane_list [lsort -integer [array names lanes]]
set stripes [lsort -integer [array names stripe_left]]

# Members by name, the first match deciding
# Each stripe's read holding and write registers stay in its own channel,
# beside the banks they serve. A per-bank register vector holds one field a
# bank, banks 0 to 7 from the low end, so a bit's bank is its index over the
# field width. The hazard unit's next-stall logic sits with the evaluator,
# and each stall copy with the group that it stalls. The drain's state and
# bank commands feed the head and all sixteen banks, so only its east stream
# goes to the east column.
set ::register_bits {}
set bank_registers {hold_q write_valid_q write_addr_q write_data_q read_last_q}
foreach inst [$block getInsts] {
    if {[regexp {^u_lane_([0-9]+)\.([a-z_]+)\[([0-9]+)\]} [plain_name $inst] -> lane register index]
        && $register in $bank_registers} {
        dict incr ::register_bits "$lane $register"
    }
}

proc stripe_of {name} {
    if {![regexp {^u_lane_([0-9]+)\.([a-z_]+)\[([0-9]+)\]} $name -> lane register index]
        || ![dict exists $::register_bits "$lane $register"]} {
        return ""
    }
    set width [expr {[dict get $::register_bits "$lane $register"] / 8}]
    set bank [expr {$index / $width}]
    return [list [expr {2 * $lane + $bank / 4}] [expr {$bank % 4 < 2 ? "north" : "south"}]]
}

set patterns {}
foreach lane $lane_list {
    lappend patterns tail_$lane "^u_lane_$lane\\.(partial|product|sum|old)_" \
        lane_$lane "^u_lane_$lane\\." lane_$lane "^rst_n_lane_q\\\[$lane\\\]" \
        lane_$lane "^u_hazard\\.stall_lane_q\\\[$lane\\\]"
}
lappend patterns \
    apb {^u_apb\.} apb {^u_cdc\.} apb {^u_apb_reset_sync\.} apb {^u_status_sync\.} apb {^rst_n_cdc_q} \
    ingress {^u_ingress\.} ingress {^u_core_reset_sync\.} ingress {^rst_n_ingress_q} \
    ingress {^u_hazard\.stall_ingress_q} ingress {^u_counters\.} ingress {^rst_n_counters_q} \
    kernel {^u_kernel\.} kernel {^u_hazard\.} kernel {^rst_n_(kernel|hazard)_q} \
    drain {^u_drain\.(m_drain_|beat_)}

# Logic by its loads
# Synthesis leaves the logic without module names. Every register, clock
# gate, bank and table is a load of a unit or of none, and a cell of logic
# whose fan-out cone reaches the loads of one unit only joins that unit. The
# drain takes its registers alone, because the logic ahead of them is the OR
# tree that joins the lanes. A bank counts as its stripe, not its lane, so
# the inverters between the channel's write registers and the bank's pins
# stay in the channel. As lane logic they sat in the band, and each of their
# nets crossed the bank row's pin edge twice.
set pending {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_boundary $master]} {
        continue
    }
    set name [plain_name $inst]
    set unit ""
    set place [stripe_of $name]
    if {[$master isBlock] && [regexp {^u_lane_([0-9]+)\..*u_bank_([0-9]+)\.} $name -> lane bank]} {
        set unit stripe_[expr {2 * $lane + $bank / 4}]
    } elseif {$place ne ""} {
        set unit stripe_[lindex $place 0]
        dict set bank_side [$inst getId] [lindex $place 1]
    } else {
        foreach {candidate pattern} $patterns {
            if {[regexp $pattern $name]} {
                set unit $candidate
                break
            }
        }
    }
    if {$unit ne "" && ![$master isBlock]} {
        lappend members($unit) $inst
    }
    if {$unit eq ""} {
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
    if {[info exists labels($id)] && [llength $labels($id)] == 1 && $labels($id) ni {other drain}} {
        lappend members($labels($id)) $inst
    }
}

# Drain logic by its sources
# The logic that feeds only the drain's registers selects and joins the
# banks' read data. Left free, it went to the empty corners of the east
# column beside the bank rows, and its nets from stripes 2 and 3 crossed the
# east banks on M6. A cell of it whose sources lie in one lane only joins
# that lane, so a lane's data leaves it already selected, through the band,
# and a cell that merges both lanes joins the drain's registers.
proc source_lanes {inst} {
    set id [$inst getId]
    if {[info exists ::lanes_of($id)]} {
        return $::lanes_of($id)
    }
    set ::lanes_of($id) {}
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK clk}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
            continue
        }
        set source [$driver getInst]
        if {[is_boundary [$source getMaster]]} {
            if {[regexp {^u_lane_([0-9]+)\.} [plain_name $source] -> lane]} {
                lappend found $lane
            }
        } else {
            lappend found {*}[source_lanes $source]
        }
    }
    set ::lanes_of($id) [lsort -unique $found]
    return $::lanes_of($id)
}

set drain_logic 0
foreach inst [$block getInsts] {
    set id [$inst getId]
    if {![info exists labels($id)] || $labels($id) ne "drain"} {
        continue
    }
    set lanes_in [source_lanes $inst]
    if {[llength $lanes_in] == 1} {
        lappend members(lane_$lanes_in) $inst
        incr drain_logic
    } elseif {[llength $lanes_in] > 1} {
        lappend members(drain) $inst
        incr drain_logic
    }
}
puts "regions: $drain_logic cells of drain logic with the lanes that feed them"

# Region boxes
# Lane j takes the band under stripes 2j and 2j+1, 1 um inside their outer
# sides, and each stripe its channel in both bank rows. The lane's tail, the
# lane products and the read-modify-write, takes the band between the two
# channels, and the rest of the lane the band around it. The west end of the
# band is shared out by area at the density below: the evaluator takes the
# band east of the table's pins, and ingress, the core reset synchronizer
# and the counters a strip along the band's south side under the table and
# the evaluator, so lane 0 keeps the rest, its tail up to stripe 1's channel
# and its head east of that. APB and the crossing take the north end of
# stripe 0's channel, under the APB pins. Stripe 0's north registers then
# take the channel's south end and the band under its mouth, where the
# banks' read pins are, again by area. The drain's east registers take the
# east column within the band.
#
# The placer closes a region to every cell outside it, so the boxes leave 1
# um corridors beside each lane for the logic that serves both lanes, and 3
# um along the pin edges for the port buffers. For the same reason the
# regions only guide global placement and are removed after it.
set density 0.6
set corridor [ord::microns_to_dbu 1.0]
set pin_margin [ord::microns_to_dbu 3.0]
set mouth_depth [ord::microns_to_dbu 8.0]

proc list_area {insts} {
    set area 0.0
    foreach inst $insts {
        set area [expr {$area + [cell_area $inst]}]
    }
    return $area
}

proc dbu_square {area} {
    return [expr {$area * [ord::microns_to_dbu 1.0] * [ord::microns_to_dbu 1.0]}]
}

# APB above stripe 0's north registers, whose share is half the stripe's
set channel_width [expr {$channel_right(0) - $channel_left(0)}]
set apb_area [list_area $members(apb)]
set north_area [expr {[list_area $members(stripe_0)] / 2}]
set shared [expr {$channel_width * ($core_top - $band_top + $mouth_depth)}]
set apb_height [expr {round($apb_area / ($apb_area + $north_area) * $shared / $channel_width)}]
set apb_height [expr {min($apb_height, $core_top - $band_top - $corridor)}]
set apb_bottom [expr {$core_top - $apb_height}]
set mouth_bottom [expr {$band_top - $mouth_depth}]

# Evaluator and ingress widths for the density
set table_height [expr {$band_top - $table_bottom}]
set kernel_width [expr {round(([dbu_square [list_area $members(kernel)]] / $density \
    + $channel_width * $mouth_depth) / $table_height)}]
set kernel_right [expr {$table_right + $kernel_width}]
set ingress_left [expr {$core_left + $pin_margin}]
set ingress_right [expr {$ingress_left + round([dbu_square [list_area $members(ingress)]] / $density \
    / ($table_bottom - $band_bottom))}]

foreach stripe $stripes {
    if {$stripe == 0} {
        set boxes(stripe_0) [list \
            [list $channel_left(0) $mouth_bottom $channel_right(0) $apb_bottom] \
            [list $channel_left(0) $core_bottom $channel_right(0) $band_bottom]]
    } else {
        set boxes(stripe_$stripe) [list \
            [list $channel_left($stripe) $band_top $channel_right($stripe) $core_top] \
            [list $channel_left($stripe) $core_bottom $channel_right($stripe) $band_bottom]]
    }
}
set boxes(apb) [list [list $channel_left(0) $apb_bottom $channel_right(0) $core_top]]
set boxes(kernel) [list \
    [list $table_right $table_bottom $channel_right(0) $mouth_bottom] \
    [list $channel_right(0) $table_bottom $kernel_right $band_top]]
set boxes(ingress) [list [list $ingress_left $band_bottom $ingress_right $table_bottom]]
foreach lane $lane_list {
    set west [expr {2 * $lane}]
    set east [expr {2 * $lane + 1}]
    set lane_right [expr {$stripe_right($east) - $corridor}]
    if {$lane == 0} {
        set boxes(tail_0) [list \
            [list $kernel_right $table_bottom $channel_right($east) $band_top] \
            [list $ingress_right $band_bottom $channel_right($east) $table_bottom]]
        set boxes(lane_0) [list [list $channel_right($east) $band_bottom $lane_right $band_top]]
    } else {
        set boxes(tail_$lane) [list [list $channel_left($west) $band_bottom $channel_right($east) $band_top]]
        set boxes(lane_$lane) [list \
            [list [expr {$stripe_left($west) + $corridor}] $band_bottom $channel_left($west) $band_top] \
            [list $channel_right($east) $band_bottom $lane_right $band_top]]
    }
}
set boxes(drain) [list [list $stripes_right $band_bottom [expr {$core_right - $pin_margin}] $band_top]]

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
    foreach inst $members($unit) {
        $group addInst $inst
    }
    set area [list_area $members($unit)]
    puts [format "regions: %-9s %5d cells, %7.1f um2 in %7.1f um2 (%.0f%%)" \
        $unit [llength $members($unit)] $area $box_area [expr {100.0 * $area / $box_area}]]
}
