# Pins of the two-lane slice by interface

# The stream enters west over the whole height of the central band. The
# kernel table stands flush with the west edge and blocks M1 to M4, so the
# pins in front of it are on M6, which crosses the macro to ingress and the
# evaluator east of it, and only those below it are on M4. The drain leaves
# east between the bank rows. APB takes the north edge over stripe 0's
# channel, where APB and the crossing sit, scan the north edge over the east
# column, and clk with rst_n the mouth of the channel nearest the middle of
# the north edge, so that the clock's first buffer does not land behind a
# bank.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc ports_like {block patterns} {
    set names {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

set die [$block getDieArea]
set die_right [microns [$die xMax]]
set die_top [microns [$die yMax]]

# Macro rows and channels
set north {}
set south_top 0
set stripes_right 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
        continue
    }
    set box [$inst getBBox]
    set left [microns [$box xMin]]
    set right [microns [$box xMax]]
    set bottom [microns [$box yMin]]
    set top [microns [$box yMax]]
    if {[string match *table* [$inst getName]]} {
        set table_bottom $bottom
        set table_top $top
        continue
    }
    set stripes_right [expr {max($stripes_right, $right)}]
    if {$bottom > $die_top / 2} {
        lappend north [list $left $right]
        set north_bottom $bottom
    } else {
        set south_top [expr {max($south_top, $top)}]
    }
}

set channels {}
set north [lsort -real -index 0 $north]
for {set index 0} {$index + 1 < [llength $north]} {incr index 2} {
    lappend channels [list [lindex $north $index 1] [lindex $north [expr {$index + 1}] 0]]
}
set middle [expr {$die_right / 2}]
set best_distance $die_right
foreach channel $channels {
    set distance [expr {abs(([lindex $channel 0] + [lindex $channel 1]) / 2 - $middle)}]
    if {$distance < $best_distance} {
        set best_distance $distance
        set clock_channel $channel
    }
}
lassign $clock_channel mouth_left mouth_right
lassign [lindex $channels 0] apb_left apb_right
puts [format "pins: clk and rst_n over the channel from %.2f to %.2f um" $mouth_left $mouth_right]

# Tracks of a horizontal layer between two heights, less those that the
# power grid's straps on that layer cover
proc free_tracks {block layer_name low high} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set clearance [ord::microns_to_dbu 0.1]
    set blocked {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire getTechLayer] eq $layer} {
                    lappend blocked [list [expr {[$wire yMin] - $clearance}] [expr {[$wire yMax] + $clearance}]]
                }
            }
        }
    }
    set tracks {}
    foreach y [[$block findTrackGrid $layer] getGridY] {
        if {$y < [ord::microns_to_dbu $low] || $y > [ord::microns_to_dbu $high]} {
            continue
        }
        set free 1
        foreach span $blocked {
            if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend tracks [microns $y]
        }
    }
    return $tracks
}

# West stream
# TVALID and TREADY come first from the south, then TDATA bit by bit, spread
# evenly over the band. The share below the table follows its height.
set stream [list s_axis_tready s_axis_tvalid]
for {set bit 0} {$bit < 128} {incr bit} {
    lappend stream "s_axis_tdata\[$bit\]"
}
set band_height [expr {$north_bottom - $south_top}]
set low_count [expr {round([llength $stream] * ($table_bottom - $south_top) / $band_height)}]
set edge_gap 1.0
set low_tracks [free_tracks $block M4 [expr {$south_top + $edge_gap}] [expr {$table_bottom - $edge_gap}]]
set high_tracks [free_tracks $block M6 [expr {$table_bottom + $edge_gap}] [expr {$table_top - $edge_gap}]]
set high_count [expr {[llength $stream] - $low_count}]
if {[llength $low_tracks] < 2 * $low_count || [llength $high_tracks] < 2 * $high_count} {
    error "pins: [llength $low_tracks] M4 and [llength $high_tracks] M6 tracks for $low_count and $high_count stream pins"
}
set index 0
foreach name $stream {
    if {$index < $low_count} {
        set layer M4
        set tracks $low_tracks
        set slot $index
        set count $low_count
    } else {
        set layer M6
        set tracks $high_tracks
        set slot [expr {$index - $low_count}]
        set count $high_count
    }
    set y [lindex $tracks [expr {int(($slot + 0.5) * [llength $tracks] / $count)}]]
    place_pin -pin_name $name -layer $layer -location [list 0 $y] -force_to_die_boundary
    incr index
}
puts [format "pins: %d stream pins on M4 from %.2f um and %d on M6 in front of the table from %.2f to %.2f um" \
    $low_count $south_top $high_count $table_bottom $table_top]

# Regions of the other interfaces
set_io_pin_constraint -pin_names [ports_like $block {m_drain_*}] \
    -region [format "right:%.2f-%.2f" [expr {$south_top + 1}] [expr {$north_bottom - 1}]]
set_io_pin_constraint -pin_names [ports_like $block {apb_* pclk presetn}] \
    -region [format "top:%.2f-%.2f" [expr {$apb_left + 0.5}] [expr {$apb_right - 0.5}]]
set_io_pin_constraint -pin_names [ports_like $block {scan_*}] \
    -region [format "top:%.2f-%.2f" [expr {$stripes_right + 0.5}] [expr {$die_right - 1}]]
set_io_pin_constraint -pin_names {clk rst_n} \
    -region [format "top:%.2f-%.2f" [expr {$mouth_left + 3}] [expr {$mouth_right - 3}]]

# Released places
source [file join $::env(WSG_ROOT) flow released_pins.tcl]
