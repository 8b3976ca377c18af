# After the clock tree of the two-lane slice

source [file join $::env(WSG_ROOT) flow cts_after.tcl]

# SRAM clock buffers again
# The choice above aims each bank 20 ps ahead of the flops within 40 um. The
# specification holds instead its lead over the registers that drive its
# inputs, and at two lanes the two differ by up to 18 ps, which put banks
# past its 35 ps at SS. Each bank whose lead over its own drivers lies
# outside 15 to 28 ps at SS tries both feeds with buffers from BUFx12f down
# to BUFx2 and keeps the one nearest 22 ps, and the repair then runs again
# for the changed arrivals. That keeps the least lead at FF, about two
# thirds of that at SS, above 3 ps.
set lead_low 15.0
set lead_high 28.0
set lead_aim 22.0
set trial_cells {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L \
    BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set changed 0
foreach entry $placed {
    lassign $entry name buffer feed upper box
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
    set input [$buffer findITerm A]
    set choice [list [$input getNet] [[$buffer getMaster] getName] $arrival]
    unset_dont_touch [get_cells [$buffer getName]]
    foreach net [list $feed $upper] {
        foreach cell $trial_cells {
            $input disconnect
            $input connect $net
            $buffer swapMaster [[ord::get_db] findMaster $cell]
            estimate_parasitics -placement
            set trial [clock_arrival $name/clk]
            if {abs($trial - $target) < abs([lindex $choice 2] - $target)} {
                set choice [list $net $cell $trial]
            }
        }
    }
    lassign $choice net cell trial
    $input disconnect
    $input connect $net
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    set_dont_touch [get_cells [$buffer getName]]
    incr changed
    puts [format "cts: %s again from %s through %s, %.1f ps ahead of its %d drivers, was %.1f" \
        $name [$net getName] $cell [expr {$target + $lead_aim - $trial}] $count $start_lead]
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

# Registers free again
foreach inst $::held_registers {
    $inst setPlacementStatus PLACED
}
