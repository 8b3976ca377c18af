# After the clock tree

set block [ord::get_db_block]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock buffers below a net whose outputs reach flop clock pins
proc leaf_buffers {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set drives_flops 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[string match {*DF*} $master_name]} {
                set drives_flops 1
            } elseif {[string match {BUF*} $master_name]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
        if {$drives_flops} {
            lappend leaves [[$net getFirstOutput] getInst]
        }
    }
    return $leaves
}

# Mean of early and late clk arrival at a pin, slow corner; empty off clk
proc clock_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 2 [get_pins $pin]}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

# SRAM clocks back on the register tree
# Each SRAM gets a buffer of its own beside its clock pin, so that its 25 fF
# clock pin stays off the tree's own nets. The buffer is fed from the net that
# feeds the leaf buffer nearest to the SRAM, or from the net one level higher,
# and sized, whichever brings the SRAM closest to 20 ps ahead of the flops
# within 40 um of the macro. That buys hold margin at its inputs, whose hold
# time is 50 ps.
set buffer_cell BUFx12f_ASAP7_75t_L
set lead 20.0
set reach [ord::microns_to_dbu 40.0]
set step [ord::microns_to_dbu 1.0]
set index 0
set placed {}
foreach entry $::sram_clock_nets {
    lassign $entry name net_name
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm clk]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set best ""
    foreach leaf [leaf_buffers [$block findNet $net_name]] {
        lassign [center $leaf] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    set feed [[$nearest findITerm A] getNet]
    set upper [[[[$feed getFirstOutput] getInst] findITerm A] getNet]
    $clock_pin connect $feed

    # beside the pin, in the channel that the pins face
    set box [$inst getBBox]
    set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
    set x [ord::dbu_to_microns [expr {$pin_x + $side * $step}]]
    set y [ord::dbu_to_microns [expr {min($pin_y, [$box yMax] - $step)}]]
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $name/clk] \
        -location [list $x $y] -buffer_name sram_clock_buffer_$index -net_name sram_clock_$index]
    lappend placed [list $name [$block findInst [get_full_name $buffer]] $feed $upper $box]
    incr index
}
detailed_placement
estimate_parasitics -placement

# flop clock arrivals by place
set flops {}
foreach inst [$block getInsts] {
    if {![string match {*DF*} [[$inst getMaster] getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    lassign [$clock_pin getAvgXY] found x y
    set arrival [clock_arrival [$inst getName]/CLK]
    if {$arrival ne ""} {
        lappend flops [list $x $y $arrival]
    }
}

foreach entry $placed {
    lassign $entry name buffer feed upper box
    set sum 0.0
    set count 0
    foreach flop $flops {
        lassign $flop x y arrival
        set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
        set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
        if {$dx + $dy < $reach} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    set target [expr {$sum / $count - $lead}]
    set input [$buffer findITerm A]
    set choice ""
    foreach trial [list [list $feed $buffer_cell] [list $upper $buffer_cell] \
                       [list $upper BUFx8_ASAP7_75t_L] [list $upper BUFx6f_ASAP7_75t_L]] {
        lassign $trial net cell
        $input disconnect
        $input connect $net
        $buffer swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        set arrival [clock_arrival $name/clk]
        if {$choice eq "" || abs($arrival - $target) < abs([lindex $choice 2] - $target)} {
            set choice [list $net $cell $arrival]
        }
    }
    lassign $choice net cell arrival
    $input disconnect
    $input connect $net
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    set_dont_touch [get_cells [$buffer getName]]
    puts [format "cts: %s from %s through %s, %.1f ps after the %d flops around it" \
        $name [$net getName] $cell [expr {$arrival - $target - $lead}] $count]
}

# Constraints again, now against the tree
set ::clock_tree_built 1
read_sdc $::env(WSG_FLOW_SDC)
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold

# Repair
repair_timing_helper
detailed_placement
estimate_parasitics -placement
check_placement -verbose
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min
report_tns
