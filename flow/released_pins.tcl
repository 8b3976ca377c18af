# Pins as released

# A released macro keeps its pins. Each signal pin goes where the released
# LEF (WSG_RELEASED_LEF) has it, on its layer and with its size, and the pin
# placer then leaves it there. The constraints above only serve a first
# layout, which has no released LEF.
if {![info exists ::env(WSG_RELEASED_LEF)] || $::env(WSG_RELEASED_LEF) eq ""} {
    return
}
set lef [open $::env(WSG_RELEASED_LEF)]
set pin ""
set use SIGNAL
set placed 0
while {[gets $lef line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        PIN {
            set pin [lindex $words 1]
            set use SIGNAL
            set shapes {}
        }
        USE {
            set use [lindex $words 1]
        }
        LAYER {
            set layer [lindex $words 1]
        }
        RECT {
            if {$pin ne ""} {
                lappend shapes [list $layer {*}[lrange $words 1 4]]
            }
        }
        END {
            if {$pin ne "" && [lindex $words 1] eq $pin} {
                if {$use in {SIGNAL CLOCK}} {
                    if {[llength $shapes] != 1} {
                        error "pins: $pin has [llength $shapes] shapes in $::env(WSG_RELEASED_LEF)"
                    }
                    lassign [lindex $shapes 0] layer x0 y0 x1 y1
                    place_pin -pin_name $pin -layer $layer \
                        -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
                        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
                    incr placed
                }
                set pin ""
            }
        }
    }
}
close $lef
puts "pins: $placed pins placed as in $::env(WSG_RELEASED_LEF)"
