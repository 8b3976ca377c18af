# Pins by interface

# The stream enters west below the kernel table and the drain leaves east
# between the bank rows. APB takes the north edge over the west column, scan
# the north edge over the east column, and clk with rst_n the mouth of the
# channel nearest the middle of the north edge, so that the clock's first
# buffer does not land behind a bank.
set block [ord::get_db_block]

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
set table_bottom 0
set stripes_left $die_right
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
        continue
    }
    set stripes_left [expr {min($stripes_left, $left)}]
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
puts [format "pins: clk and rst_n over the channel from %.2f to %.2f um" $mouth_left $mouth_right]

# Regions
set_io_pin_constraint -pin_names [ports_like $block {s_axis_*}] \
    -region [format "left:2-%.2f" [expr {$table_bottom - 2}]]
set_io_pin_constraint -pin_names [ports_like $block {m_drain_*}] \
    -region [format "right:%.2f-%.2f" [expr {$south_top + 1}] [expr {$north_bottom - 1}]]
set_io_pin_constraint -pin_names [ports_like $block {apb_* pclk presetn}] \
    -region [format "top:2-%.2f" [expr {$stripes_left - 1}]]
set_io_pin_constraint -pin_names [ports_like $block {scan_*}] \
    -region [format "top:%.2f-%.2f" [expr {$stripes_right + 0.5}] [expr {$die_right - 1}]]
set_io_pin_constraint -pin_names {clk rst_n} \
    -region [format "top:%.2f-%.2f" [expr {$mouth_left + 3}] [expr {$mouth_right - 3}]]

# Released places
source [file join $::env(WSG_ROOT) flow released_pins.tcl]
