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

# Feeds a bank's clock from one of the tree's nets, through the buffer
# beside it in one of the given sizes or, for a gate, straight from the net,
# whichever brings the SRAM's clock pin nearest a target arrival. Straight
# from the net saves the buffer's 20 to 40 ps, which the banks far from the
# tree's last level need. A buffer left out keeps its input on the net and
# drives nothing until the end of the stage.
proc feed_sram {name buffer sink_pin feeds cells target} {
    set input [$buffer findITerm A]
    set output [[$buffer findITerm Y] getNet]
    unset_dont_touch [get_cells [$buffer getName]]
    set trials $cells
    if {[[$sink_pin getMTerm] getName] eq "CLK"} {
        lappend trials direct
    }
    set choice ""
    foreach net $feeds {
        foreach cell $trials {
            $sink_pin disconnect
            $input disconnect
            $input connect $net
            if {$cell eq "direct"} {
                $sink_pin connect $net
            } else {
                $sink_pin connect $output
                $buffer swapMaster [[ord::get_db] findMaster $cell]
            }
            estimate_parasitics -placement
            set arrival [clock_arrival $name/clk]
            if {$arrival ne "" && ($choice eq "" || abs($arrival - $target) < abs([lindex $choice 2] - $target))} {
                set choice [list $net $cell $arrival]
            }
        }
    }
    lassign $choice net cell arrival
    $sink_pin disconnect
    $input disconnect
    $input connect $net
    if {$cell eq "direct"} {
        $sink_pin connect $net
    } else {
        $sink_pin connect $output
        $buffer swapMaster [[ord::get_db] findMaster $cell]
    }
    set_dont_touch [get_cells [$buffer getName]]
    return [list $net $cell]
}

# Sizes the buffer behind a bank's gate for the SRAM's clock arrival nearest
# a target, in steps of a few ps, after the feed and the buffer ahead of the
# gate have set it to within a buffer's delay.
proc tune_gated_buffer {name gated target} {
    if {$gated eq ""} {
        return
    }
    unset_dont_touch [get_cells [$gated getName]]
    set choice ""
    foreach cell {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L \
                  BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L} {
        $gated swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        set arrival [clock_arrival $name/clk]
        if {$arrival ne "" && ($choice eq "" || abs($arrival - $target) < abs([lindex $choice 1] - $target))} {
            set choice [list $cell $arrival]
        }
    }
    $gated swapMaster [[ord::get_db] findMaster [lindex $choice 0]]
    set_dont_touch [get_cells [$gated getName]]
    return [lindex $choice 0]
}

# SRAM clocks back on the register tree
# Each SRAM, or the gate in front of a grid bank's SRAM, gets a buffer of its
# own beside it, so that its clock pin stays off the tree's own nets. The
# buffer is fed from the net that feeds the leaf buffer nearest to the SRAM,
# or from a net up to three levels higher, and sized, whichever brings the
# SRAM's clock pin closest to 20 ps ahead of the flops within 40 um of the
# macro. That buys hold margin at its inputs, whose hold time is 50 ps. A
# gate's own delay into the SRAM (45 to 80 ps at SS) needs the higher nets.
set buffer_cell BUFx12f_ASAP7_75t_L
set lead 20.0
set reach [ord::microns_to_dbu 40.0]
set step [ord::microns_to_dbu 1.0]
set index 0
set placed {}
foreach entry $::sram_clock_nets {
    lassign $entry name net_name sink
    set inst [$block findInst $name]
    set sink_pin [expr {$sink eq $inst ? [$inst findITerm clk] : [$sink findITerm CLK]}]
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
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
    set feeds [list $feed]
    set cursor $feed
    for {set level 0} {$level < 3} {incr level} {
        set driver [$cursor getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
            break
        }
        set cursor [[[$driver getInst] findITerm A] getNet]
        lappend feeds $cursor
    }
    $sink_pin connect $feed

    # beside the SRAM's clock pin, or beside its gate, in the channel that the
    # pins face
    set box [$inst getBBox]
    if {$sink eq $inst} {
        set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
        set x [ord::dbu_to_microns [expr {$pin_x + $side * $step}]]
        set y [ord::dbu_to_microns [expr {min($pin_y, [$box yMax] - $step)}]]
    } else {
        lassign [center $sink] x y
        set x [ord::dbu_to_microns $x]
        set y [ord::dbu_to_microns $y]
    }
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins [$sink getName]/[[$sink_pin getMTerm] getName]] \
        -location [list $x $y] -buffer_name sram_clock_buffer_$index -net_name sram_clock_$index]

    # A gate drives its SRAM through a buffer. Alone into the 25 fF pin,
    # the ICGx2 took about 105 ps at SS, too long for any branch of the tree
    # to lead the registers by.
    if {$sink ne $inst} {
        set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
        set gated_x [ord::dbu_to_microns [expr {$pin_x + $side * $step}]]
        set gated_y [ord::dbu_to_microns [expr {min($pin_y, [$box yMax] - $step)}]]
        set gated_buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $name/clk] \
            -location [list $gated_x $gated_y] -buffer_name sram_gated_buffer_$index -net_name sram_gated_clock_$index]
        set_dont_touch $gated_buffer
        set gated_buffer [$block findInst [get_full_name $gated_buffer]]
    } else {
        set gated_buffer ""
    }
    lappend placed [list $name [$block findInst [get_full_name $buffer]] $feeds $box $gated_buffer $sink_pin]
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
    lassign $entry name buffer feeds box gated sink_pin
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
    lassign [feed_sram $name $buffer $sink_pin $feeds {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L} \
        $target] net cell
    set gated_cell [tune_gated_buffer $name $gated $target]
    estimate_parasitics -placement
    set arrival [clock_arrival $name/clk]
    puts [format "cts: %s from %s through %s and %s, %.1f ps after the %d flops around it" \
        $name [$net getName] $cell $gated_cell [expr {$arrival - $target - $lead}] $count]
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

# SRAM clock buffers again
# The choice above aims each bank 20 ps ahead of the flops within 40 um. The
# specification holds instead its lead over the registers that drive its
# inputs, and the two differ by up to 18 ps at two lanes and by up to 36 ps
# at four with the bank gates, which put banks past its 35 ps at SS. Each bank whose lead over its own drivers lies
# outside 15 to 28 ps at SS tries each feed with buffers from BUFx12f down
# to BUFx2 and keeps the one nearest 22 ps, then sizes the buffer behind its
# gate the same way, and the repair then runs again
# for the changed arrivals. That keeps the least lead at FF, about two
# thirds of that at SS, above 3 ps.
set lead_low 15.0
set lead_high 28.0
set lead_aim 22.0
set trial_cells {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L \
    BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set changed 0
foreach entry $placed {
    lassign $entry name buffer feeds box gated sink_pin
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set sum 0.0
    set count 0
    foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
        set arrival [clock_arrival [get_full_name $pin]]
        if {$arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        continue
    }
    set target [expr {$sum / $count - $lead_aim}]
    set arrival [clock_arrival $name/clk]
    set start_lead [expr {$target + $lead_aim - $arrival}]
    if {$start_lead >= $lead_low && $start_lead <= $lead_high} {
        continue
    }
    lassign [feed_sram $name $buffer $sink_pin $feeds $trial_cells $target] net cell
    set gated_cell [tune_gated_buffer $name $gated $target]
    estimate_parasitics -placement
    set trial [clock_arrival $name/clk]
    incr changed
    puts [format "cts: %s again from %s through %s and %s, %.1f ps ahead of its %d drivers, was %.1f" \
        $name [$net getName] $cell $gated_cell [expr {$target + $lead_aim - $trial}] $count $start_lead]
}

if {$changed} {
    estimate_parasitics -placement
    repair_timing_helper
    detailed_placement
    estimate_parasitics -placement
    check_placement -verbose
    report_clock_skew -setup
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}

# Buffers that a bank's clock left out
proc drop_idle_sram_buffers {placed} {
    set dropped 0
    foreach entry $placed {
        set buffer [lindex $entry 1]
        set output [[$buffer findITerm Y] getNet]
        if {[$output getITermCount] == 1} {
            unset_dont_touch [get_cells [$buffer getName]]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            incr dropped
        }
    }
    puts "cts: $dropped SRAM clock buffers left out"
}
drop_idle_sram_buffers $placed
