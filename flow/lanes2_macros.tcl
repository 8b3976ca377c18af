# SRAM placement of the two-lane slice

# Lane j holds slots 2j and 2j+1, and each slot's four banks make one stripe,
# counted from the west: banks 0 to 3 of lane j are slot 2j, banks 4 to 7
# slot 2j+1. Banks b mod 4 = 0 and 1 sit flush with the north edge, 2 and 3
# with the south edge, and each pair is mirrored so that both pin edges face
# one channel. Stripes stand back to back. They leave about 12 um of the
# width, less than a column of tapped rows needs, so they start at the west
# edge and the rest is the east column for the drain output registers.
#
# The kernel table stands at the west end of the central band, flush with
# the west edge and level with the lower edge of the north bank row, under
# stripe 0's west bank. Its pins face east into the band. It stays five M4
# tracks below the bank, because the router left a spacing fault between
# the bank's lowest pin and the table's edge where the two abutted.
set block [ord::get_db_block]
set site_width 0.054
set pin_pitch 0.048
set channel_width 14.472
set back_gap 1.0
set east_column_min 9.0

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc on_site {x origin site_width} {
    return [expr {$origin + ceil(($x - $origin) / $site_width - 1e-6) * $site_width}]
}

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# SRAMs by master and hierarchy
set banks {}
set kernel_table ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
        continue
    }
    set name [$inst getName]
    if {[regexp {lane[^0-9]*([0-9]+).*bank[^0-9]*([0-9]+)} $name -> lane bank]} {
        lappend banks [list $lane $bank $inst]
        set lanes($lane) 1
    } elseif {[string match *table* $name]} {
        set kernel_table $inst
    } else {
        error "macros: $name is neither a lane bank nor the kernel table"
    }
}
set lane_count [array size lanes]
if {[llength $banks] != 16 || $lane_count != 2 || $kernel_table eq ""} {
    error "macros: found [llength $banks] banks in $lane_count lanes and table '$kernel_table'"
}
set slots_per_lane [expr {4 / $lane_count}]

# Rows of banks sit as close to the south and north edges as the M4 tracks
# allow, so that every pin lies on a track.
set master [[lindex $banks 0 2] getMaster]
set macro_width [microns [$master getWidth]]
set macro_height [microns [$master getHeight]]
set south_y [expr {ceil($core_bottom / $pin_pitch - 1e-6) * $pin_pitch}]
set north_y [expr {floor(($core_top - $macro_height) / $pin_pitch + 1e-6) * $pin_pitch}]

# Stripe geometry
set pin_side [on_site [expr {$core_left + $macro_width}] $core_left $site_width]
set right_offset [expr {$pin_side - $core_left + $channel_width}]
set stripe_width [expr {$right_offset + $macro_width}]
set stripe_pitch [expr {[on_site [expr {$core_left + $stripe_width + $back_gap}] $core_left $site_width] - $core_left}]
set stripes_width [expr {3 * $stripe_pitch + $stripe_width}]
set first_stripe $core_left
set east_column [expr {$core_right - $first_stripe - $stripes_width}]
if {$east_column < $east_column_min} {
    error [format "macros: the east column is %.3f um, under %.1f um" $east_column $east_column_min]
}
if {$north_y - ($south_y + $macro_height) < $macro_height} {
    error "macros: the central band is lower than the kernel table"
}
puts [format "macros: stripes of %.3f um at a pitch of %.3f um from x = %.3f, east column %.3f um" \
    $stripe_width $stripe_pitch $first_stripe $east_column]

# Lane banks
foreach entry $banks {
    lassign $entry lane bank inst
    set stripe [expr {$lane * $slots_per_lane + $bank / 4}]
    set left [expr {$first_stripe + $stripe * $stripe_pitch}]
    if {$bank % 2 == 0} {
        set x $left
        set orientation MY
    } else {
        set x [expr {$left + $right_offset}]
        set orientation R0
    }
    set y [expr {$bank % 4 < 2 ? $north_y : $south_y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Kernel table
set table_gap [expr {5 * $pin_pitch}]
place_macro -macro_name [$kernel_table getName] \
    -location [list $core_left [expr {$north_y - $table_gap - $macro_height}]] \
    -orientation MY -exact
$kernel_table setPlacementStatus FIRM

foreach inst [concat [lmap entry $banks {lindex $entry 2}] $kernel_table] {
    set box [$inst getBBox]
    puts [format "macros: %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]]]
}
