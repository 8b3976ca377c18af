# SRAM placement from the data flow

# Lane j's four banks stand in stripe j, counted from the west. Banks 0 and 1
# sit flush with the north edge, banks 2 and 3 with the south edge, and each
# pair is mirrored so that both pin edges face one channel. Stripes stand
# back to back and the east column is kept for the drain output registers. A
# channel holds 14.04 um of rows between two row halos of 0.216 um.
#
# The west column left by the frozen outline is narrower than the table and
# a 14 um channel, so the kernel table stands at the west end of the central
# band instead, flush with the west edge and level with the lower edge of the
# north bank row. Its pins face east into the band, where the evaluator sits,
# and the column keeps its rows above and below it for APB and ingress.
set block [ord::get_db_block]
set site_width 0.054
set pin_pitch 0.048
set channel_width 14.472
set back_gap 1.0
set east_column 9.18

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
    } elseif {[string match *table* $name]} {
        set kernel_table $inst
    } else {
        error "macros: $name is neither a lane bank nor the kernel table"
    }
}
if {[llength $banks] != 16 || $kernel_table eq ""} {
    error "macros: found [llength $banks] lane banks and table '$kernel_table'"
}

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
set first_stripe [on_site [expr {$core_right - $east_column - $stripes_width}] $core_left $site_width]
if {$first_stripe - $core_left < $macro_width} {
    error "macros: the west column is narrower than the kernel table"
}
if {$north_y - ($south_y + $macro_height) < $macro_height} {
    error "macros: the central band is lower than the kernel table"
}
puts [format "macros: stripes of %.3f um at a pitch of %.3f um from x = %.3f, west column %.3f um" \
    $stripe_width $stripe_pitch $first_stripe [expr {$first_stripe - $core_left}]]

# Lane banks
foreach entry $banks {
    lassign $entry lane bank inst
    set left [expr {$first_stripe + $lane * $stripe_pitch}]
    if {$bank % 2 == 0} {
        set x $left
        set orientation MY
    } else {
        set x [expr {$left + $right_offset}]
        set orientation R0
    }
    set y [expr {$bank < 2 ? $north_y : $south_y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Kernel table
place_macro -macro_name [$kernel_table getName] -location [list $core_left [expr {$north_y - $macro_height}]] \
    -orientation MY -exact
$kernel_table setPlacementStatus FIRM

foreach inst [concat [lmap entry $banks {lindex $entry 2}] $kernel_table] {
    set box [$inst getBBox]
    puts [format "macros: %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]]]
}
