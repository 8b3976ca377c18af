# After global placement of the two-lane slice

source [file join $::env(WSG_ROOT) flow place.tcl]

# Port buffers open to repair again
foreach name $::port_buffers {
    unset_dont_touch [get_cells $name]
}

# Port buffers
# Timing-driven placement took the buffer off some inputs whose registers sit
# right under their pins, APB and presetn over stripe 0's channel among them.
# Hold repair puts one back where a hold path is timed, but not on presetn,
# whose hold is a false path, and every port that switches needs a buffer.
# Each input that meets logic directly therefore gets one again, beside its
# pin, kept from later repair.
set block [ord::get_db_block]
set core [$block getCoreArea]
set buffer_cell BUFx3_ASAP7_75t_SL
set buffer_master [[ord::get_db] findMaster $buffer_cell]
set restored {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk pclk}} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getITermCount] == 0} {
        continue
    }
    set loads [$net getITerms]
    set first [[lindex $loads 0] getInst]
    if {[llength $loads] == 1 && [string match BUF* [[$first getMaster] getName]]} {
        continue
    }
    lassign [$bterm getFirstPinLocation] placed x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    set name [string map {[ _ ] ""} [$bterm getName]]
    set buffer [insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${name}_port_buffer -net_name ${name}_buffered]
    set_dont_touch $buffer
    lappend restored [$bterm getName]
}
puts "place: port buffers put back on [llength $restored] inputs: $restored"

# Input buffers at their pins
# A Liberty model of the block times each input from a ramp at its pin and
# gives the pin the whole wire, which holds only if the first cell sits at
# the pin. Global placement left some input buffers up to 100 um from their
# pins, and repair then put more buffers on those wires, so the SS model
# read up to 11 ps slower than flat timing. Each input's buffer therefore
# goes to the first free place in from its pin, east of the kernel table for
# the pins in front of it, and the net from the pin to the buffer is kept
# from repair.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk pclk}} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getITermCount] != 1} {
        continue
    }
    set buffer [[lindex [$net getITerms] 0] getInst]
    set master [$buffer getMaster]
    if {![string match BUF* [$master getName]]} {
        continue
    }
    lassign [$bterm getFirstPinLocation] placed x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    foreach box $macros {
        lassign $box x0 y0 x1 y1
        if {$x + [$master getWidth] > $x0 && $x < $x1 && $y + [$master getHeight] > $y0 && $y < $y1} {
            if {$x - [$core xMin] < [$core xMax] - $x} {
                set x $x1
            } else {
                set x [expr {$x0 - [$master getWidth]}]
            }
        }
    }
    $buffer setLocation $x $y
    set_dont_touch [get_cells [$buffer getName]]
    set_dont_touch [get_nets [$net getName]]
    incr moved
}
puts "place: $moved input buffers at their pins"
