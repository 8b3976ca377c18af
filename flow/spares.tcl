# Spare cells for a later metal-only change

# Each group holds an inverter, NAND2, NOR2, AO22 (with the inverter, the
# kit's stand-in for a multiplexer), a buffer and a scan flop, with their
# inputs on a tie cell of their own. The flop takes clk and joins a scan
# chain when the chains are stitched, since an unclocked register would be
# an unconstrained endpoint; it stays free for the tree builder, and the
# others are kept from optimization. Groups go to the free places of a grid
# over the core, farthest from those already taken, so that they spread over
# the lane bands, the channels and the columns.
set block [ord::get_db_block]
set db [ord::get_db]
set group_count $::env(WSG_SPARE_GROUPS)
set spare_cells {
    inv INVx1_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    nor2 NOR2x1_ASAP7_75t_R
    ao22 AO22x1_ASAP7_75t_R
    buf BUFx2_ASAP7_75t_R
    flop SDFHx1_ASAP7_75t_R
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

# free places
set core [$block getCoreArea]
set pitch [ord::microns_to_dbu 6.0]
set keep_out [ord::microns_to_dbu 3.0]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}
set free {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax] - $keep_out} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax] - $keep_out} {incr x $pitch} {
        set blocked 0
        foreach box $macros {
            if {$x > [$box xMin] - $keep_out && $x < [$box xMax] + $keep_out
                && $y > [$box yMin] - $keep_out && $y < [$box yMax] + $keep_out} {
                set blocked 1
                break
            }
        }
        if {!$blocked} {
            lappend free [list $x $y]
        }
    }
}
if {[llength $free] < $group_count} {
    error "spares: [llength $free] free places for $group_count groups"
}

# farthest-point choice, from the core's south-west corner
set places {}
set distance {}
foreach point $free {
    lassign $point x y
    lappend distance [expr {abs($x - [$core xMin]) + abs($y - [$core yMin])}]
}
for {set group 0} {$group < $group_count} {incr group} {
    set best 0
    for {set index 1} {$index < [llength $free]} {incr index} {
        if {[lindex $distance $index] > [lindex $distance $best]} {
            set best $index
        }
    }
    lassign [lindex $free $best] best_x best_y
    lappend places [list $best_x $best_y]
    for {set index 0} {$index < [llength $free]} {incr index} {
        lassign [lindex $free $index] x y
        set d [expr {abs($x - $best_x) + abs($y - $best_y)}]
        if {$d < [lindex $distance $index]} {
            lset distance $index $d
        }
    }
}

# nets the flops share
set clock_net [[$block findBTerm clk] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]

# groups
set group 0
foreach place $places {
    lassign $place x y
    set tie [odb::dbInst_create $block $tie_master spare_${group}_tie]
    set tie_net [odb::dbNet_create $block spare_${group}_low]
    [$tie findITerm L] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set offset [$tie_master getWidth]
    foreach {kind cell} $spare_cells {
        set master [$db findMaster $cell]
        set inst [odb::dbInst_create $block $master spare_${group}_$kind]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            switch [$mterm getName] {
                CLK { $iterm connect $clock_net }
                SE { $iterm connect $scan_enable_net }
                SI { }
                default { $iterm connect $tie_net }
            }
        }
        if {$kind eq "flop"} {
            [$inst findITerm QN] connect [odb::dbNet_create $block spare_${group}_flop_out]
        }
        $inst setLocation [expr {$x + $offset}] $y
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + [$master getWidth]}]
        if {$kind ne "flop"} {
            set_dont_touch [get_cells spare_${group}_$kind]
        }
    }
    set_dont_touch [get_cells spare_${group}_tie]
    set_dont_touch [get_nets spare_${group}_low]
    incr group
}
global_connect
puts "spares: $group_count groups of [expr {[llength $spare_cells] / 2}] cells and a tie, [llength $free] free places"
