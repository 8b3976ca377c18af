# Decode error on unmapped APB addresses, built from spare cells
#
# The PSLVERR register's D input becomes D | (R & idle & unmapped), where R is
# the net at the PREADY register's D pin. R already carries the synchronized
# APB reset and the idle-state completion, so the new term can't fire in reset
# or on a core transfer. The scan flops have only QN, so the word and state
# registers give their bits inverted. The netlist is edited here; the changed
# nets are routed by eco/route.tcl in a session of their own.

set out_dir $::env(ECO_OUT)
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set report [open $out_dir/edit.rpt w]

proc note {text} {
    puts $text
    puts $::report $text
}

proc fail {text} {
    note "ECO ERROR: $text"
    close $::report
    error $text
}

proc um {dbu} {
    return [format %.3f [expr {$dbu / 1000.0}]]
}

# Names from the database may carry escaped brackets.
proc register {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string match $pattern $name] && [[$inst getMaster] isSequential]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "[llength $found] registers match $pattern"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "[$inst getName]/$pin has no net"
    }
    return [$iterm getNet]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Registers and nets
set error_register [register {u_apb.apb_pslverr*}]
set ready_register [register {u_apb.ready_q*}]
foreach inst [list $error_register $ready_register] {
    if {[[$inst getMaster] findMTerm QN] eq "NULL" || [[$inst getMaster] findMTerm Q] ne "NULL"} {
        fail "[$inst getName] is not a QN-only scan flop"
    }
}
set error_next [pin_net $error_register D]
set ready_next [pin_net $ready_register D]
note "PSLVERR register [$error_register getName], D net [$error_next getName]"
note "PREADY register [$ready_register getName], D net [$ready_next getName]"

set inputs [dict create error_next $error_next ready_next $ready_next]
for {set bit 0} {$bit < 10} {incr bit} {
    dict set inputs word${bit}_n [pin_net [register "u_apb.word_q\\\[$bit\\\]*"] QN]
}
for {set bit 0} {$bit < 2} {incr bit} {
    dict set inputs state${bit}_n [pin_net [register "u_apb.state\\\[$bit\\\]*"] QN]
}
dict for {name net} $inputs {
    note "input $name: [$net getName]"
}

# New term
# Word addresses 0x000-0x009 and 0x010-0x018 are mapped. With bits 9 to 5
# clear, bits 3 to 0 fit when bit 3 is clear, or bits 2 and 1 are clear and
# bit 4 or bit 0 is. Each gate: output, kind, inputs in pin order. "tie"
# leaves a pin on its group's tie cell.
set gates {
    upper_98      nand2 {word9_n word8_n}
    upper_76      nand2 {word7_n word6_n}
    upper_clear   nor2  {upper_98 upper_76}
    upper_set     nand2 {upper_clear word5_n}
    both_40       nor2  {word4_n word0_n}
    either_40_n   inv   {both_40}
    clear_21      ao22  {word2_n word1_n tie tie}
    lower_fits    ao22  {clear_21 either_40_n word3_n word3_n}
    lower_over    inv   {lower_fits}
    mapped        nor2  {upper_set lower_over}
    busy          nand2 {state0_n state1_n}
    idle_unmapped nor2  {busy mapped}
    error_eco     ao22  {ready_next idle_unmapped error_next error_next}
}
set pins {
    inv {A} nand2 {A B} nor2 {A B} ao22 {A1 A2 B1 B2}
}

# Spare groups nearest the PSLVERR register first
lassign [center $error_register] target_x target_y
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_tie$} [$inst getName] -> group]} {
        lassign [center $inst] x y
        lappend groups [list [expr {abs($x - $target_x) + abs($y - $target_y)}] $group]
    }
}
set groups [lsort -integer -index 0 [lsort -integer -index 1 $groups]]
set free [dict create]
foreach entry $groups {
    set group [lindex $entry 1]
    foreach kind {inv nand2 nor2 ao22} {
        set inst [$block findInst spare_${group}_$kind]
        if {$inst ne "NULL"} {
            dict lappend free $kind $inst
        }
    }
}

# Edit
# Spare cells and tie nets are dont_touch for the flow; the mark is lifted
# only while their pins move.
set outputs [dict create]
set changed [dict create]
dict for {name net} $inputs {
    dict set changed [$net getName] 1
}
foreach {name kind sources} $gates {
    set candidates [dict get $free $kind]
    if {[llength $candidates] == 0} {
        fail "no spare $kind left for $name"
    }
    set inst [lindex $candidates 0]
    dict set free $kind [lrange $candidates 1 end]
    regexp {^spare_(\d+)_} [$inst getName] -> group
    set tie_net [$block findNet spare_${group}_low]
    set net [odb::dbNet_create $block eco_unmapped_$name]
    $inst setDoNotTouch 0
    $tie_net setDoNotTouch 0
    foreach pin [dict get $pins $kind] source $sources {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne $tie_net} {
            fail "[$inst getName]/$pin is not on $tie_net"
        }
        if {$source eq "tie"} {
            continue
        }
        if {[dict exists $inputs $source]} {
            set source_net [dict get $inputs $source]
        } else {
            set source_net [dict get $outputs $source]
        }
        $iterm disconnect
        $iterm connect $source_net
        dict set changed [$tie_net getName] 1
    }
    set output [$inst findITerm Y]
    if {[$output getNet] ne "NULL"} {
        fail "[$inst getName]/Y is already connected"
    }
    $output connect $net
    $inst setDoNotTouch 1
    $tie_net setDoNotTouch 1
    dict set outputs $name $net
    dict set changed [$net getName] 1
    lassign [center $inst] x y
    note [format "spare %-16s %-5s %-14s at (%s, %s), %s um from the PSLVERR register, inputs %s" \
        [$inst getName] $kind $name [um $x] [um $y] [um [expr {abs($x - $target_x) + abs($y - $target_y)}]] $sources]
}

# PSLVERR register onto the new term
set error_d [$error_register findITerm D]
$error_d disconnect
$error_d connect [dict get $outputs error_eco]
note "[$error_register getName]/D moved from [$error_next getName] to [[dict get $outputs error_eco] getName]"

# Groups left nearby
foreach entry [lrange $groups 0 7] {
    lassign $entry distance group
    set left {}
    foreach kind {inv nand2 nor2 ao22 buf flop} {
        set inst [$block findInst spare_${group}_$kind]
        if {$inst ne "NULL" && ([$inst findITerm Y] eq "NULL" || [[$inst findITerm Y] getNet] eq "NULL" || $kind eq "flop")} {
            lappend left $kind
        }
    }
    note "group spare_$group at [um $distance] um: free [join $left {, }]"
}

# Changed nets, for the routing session
set changed_file [open $out_dir/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    set layers {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set itr [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                continue
            }
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
    puts $changed_file $name
    note "changed net $name, [llength [$net getITerms]] pins, 1.3 layers: [lsort [dict keys $layers]]"
}
close $changed_file
note "changed nets: [dict size $changed]"

write_def $out_dir/edit.def
write_db $out_dir/edit.odb
close $report
