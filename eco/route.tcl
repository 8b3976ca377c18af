# Routing of the ECO's changed nets, on their own
#
# The router moves neighbouring wires and clock trunks when it routes on a
# routed database, whatever their wire type. Here every other net becomes a
# special net whose shapes are special wires, which the router only avoids,
# and the changed nets are routed between them with M6 as the top layer.
# Only their wiring is taken into the ECO database (eco/splice.py).

set out_dir $::env(ECO_OUT)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $out_dir/edit.def
set block [ord::get_db_block]

set changed [dict create]
set file [open $out_dir/changed_nets.txt]
foreach name [split [string trim [read $file]] \n] {
    dict set changed $name 1
}
close $file

# Every other net held as special wiring
set shape [odb::dbShape]
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {[dict exists $changed [$net getName]]} {
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        continue
    }
    if {$wire ne "NULL"} {
        set special_wire [odb::dbSWire_create $net ROUTED]
        set itr [odb::dbWireShapeItr]
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $special_wire $via $x $y NONE
            } else {
                odb::dbSBox_create $special_wire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "held: $held nets, $shapes shapes as special wiring"

# Changed nets, M2 to M6
set_routing_layers -signal M2-M6
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1 \
    -output_drc $out_dir/route_drc.rpt

write_def $out_dir/routed.def
