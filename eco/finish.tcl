# ECO database: the edited 1.3 database with the changed nets' new wiring
#
# The wiring comes from the routing session's DEF (eco/splice.py keeps the
# changed nets only). Every other net keeps the 1.3 database's own wires, and
# the database keeps its object order, so the views of the unchanged parts
# are written exactly as before.

set out_dir $::env(ECO_OUT)
read_db $out_dir/edit.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc fail {text} {
    error "ECO: $text"
}

# Wiring of one net from its DEF tokens
proc load_wire {net tokens} {
    set old [$net getWire]
    if {$old ne "NULL"} {
        odb::dbWire_destroy $old
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set index [lsearch -exact $tokens ROUTED]
    if {$index < 0} {
        fail "[$net getName] has no routing"
    }
    set count [llength $tokens]
    while {$index < $count} {
        set token [lindex $tokens $index]
        switch -- $token {
            ROUTED - NEW {
                set layer [$::tech findLayer [lindex $tokens [incr index]]]
                if {$layer eq "NULL"} {
                    fail "unknown layer in [$net getName]"
                }
                $encoder newPath $layer ROUTED
                set x ""
                set y ""
                incr index
            }
            ( {
                set close [lsearch -exact -start $index $tokens )]
                set values [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
                if {[llength $values] != 2} {
                    fail "point with [llength $values] values in [$net getName]"
                }
                lassign $values new_x new_y
                if {$new_x ne "*"} {
                    set x $new_x
                }
                if {$new_y ne "*"} {
                    set y $new_y
                }
                $encoder addPoint $x $y
                set index [expr {$close + 1}]
            }
            RECT {
                set close [lsearch -exact -start $index $tokens )]
                lassign [lrange $tokens [expr {$index + 2}] [expr {$close - 1}]] x1 y1 x2 y2
                $encoder addRect $x1 $y1 $x2 $y2
                set index [expr {$close + 1}]
            }
            ; {
                break
            }
            default {
                set via [$::tech findVia $token]
                if {$via eq "NULL"} {
                    fail "unknown via or keyword $token in [$net getName]"
                }
                $encoder addTechVia $via
                incr index
            }
        }
    }
    $encoder end
}

# Nets of the routing session
set file [open $out_dir/changed_wiring.def]
set text [read $file]
close $file
set loaded 0
foreach entry [regexp -all -inline {\n    - [^;]*;} $text] {
    set tokens [regexp -all -inline {\S+} $entry]
    set name [lindex $tokens 1]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
        fail "no net $name in the edited database"
    }
    load_wire $net $tokens
    incr loaded
}
set file [open $out_dir/changed_nets.txt]
set expected [llength [split [string trim [read $file]] \n]]
close $file
if {$loaded != $expected} {
    fail "$loaded nets loaded of $expected"
}
puts "ECO: wiring of $loaded nets loaded"

# Wire length of each changed net by layer
set report [open $out_dir/wires.rpt w]
set shape [odb::dbShape]
set total 0
foreach entry [regexp -all -inline {\n    - [^;]*;} $text] {
    set name [lindex [regexp -all -inline {\S+} $entry] 1]
    set net [$block findNet $name]
    set wire [$net getWire]
    set lengths [dict create]
    set itr [odb::dbWireShapeItr]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {![$shape isVia]} {
            dict incr lengths [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY])}]
        }
    }
    set by_layer {}
    foreach layer [lsort [dict keys $lengths]] {
        lappend by_layer "$layer [format %.2f [expr {[dict get $lengths $layer] / 1000.0}]]"
    }
    set length [expr {[$wire getLength] / 1000.0}]
    set total [expr {$total + $length}]
    puts $report [format "%-28s %8.2f um  %s" $name $length [join $by_layer {, }]]
}
puts $report [format "%-28s %8.2f um" total $total]
close $report

write_db $out_dir/6_1_fill.odb
write_def $out_dir/6_1_fill.def
