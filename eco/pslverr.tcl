# PSLVERR gating on the routed slice
#
# The PSLVERR register's output is ored with the synchronized APB reset (in
# its active-high form, the net that already gates PREADY) ahead of the
# inverter and output buffer that drive apb_pslverr. One OR2 goes into free
# sites near the pin, in place of fill. Only the nets whose pins change are
# routed; every other wire, cell and the clock tree stay as signed off.

set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir $::env(ECO_DIR)
set gate_master OR2x2_ASAP7_75t_R

# Design, timed at the slow corner
foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(ECO_START)
read_sdc $::env(ECO_SDC)
source $::env(LAYER_PARASITICS_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set report [open $out_dir/eco.rpt w]

proc note {text} {
    puts $text
    puts $::report $text
}

proc fail {text} {
    note "ECO ERROR: $text"
    close $::report
    error $text
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

proc is_sequential {inst} {
    return [[$inst getMaster] isSequential]
}

# Walk back from a port through buffers and inverters. Returns the pins
# passed, nearest the port first, the first gate or register reached, and
# whether the signal is inverted on the way.
proc trace_back {port_name} {
    set net [$::block findNet $port_name]
    if {$net eq "NULL"} {
        fail "no net on port $port_name"
    }
    set chain {}
    set inverted 0
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            fail "net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set inputs [signal_inputs $inst]
        if {[is_sequential $inst] || [llength $inputs] != 1} {
            break
        }
        if {[string match INV* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match BUF* $master]} {
            break
        }
        lappend chain [lindex $inputs 0]
        set net [[lindex $inputs 0] getNet]
    }
    return [list $chain $driver $inverted]
}

# True if the net is driven, within two cells, from an instance matching
# the pattern
proc driven_from {net pattern} {
    set driver [net_driver $net]
    if {$driver eq ""} {
        return 0
    }
    set inst [$driver getInst]
    if {[string match $pattern [$inst getName]]} {
        return 1
    }
    foreach input [signal_inputs $inst] {
        set upstream [net_driver [$input getNet]]
        if {$upstream ne "" && [string match $pattern [[$upstream getInst] getName]]} {
            return 1
        }
    }
    return 0
}

# PSLVERR register, its output net and the first pin after it
lassign [trace_back apb_pslverr] error_chain error_driver error_inverted
set error_register [$error_driver getInst]
if {![string match {u_apb.apb_pslverr*} [$error_register getName]]} {
    fail "apb_pslverr is driven from [$error_register getName], not the PSLVERR register"
}
if {[llength $error_chain] == 0} {
    fail "the PSLVERR register drives the port net directly"
}
set error_pin [$error_driver getMTerm]
if {[string match QN [$error_pin getName]]} {
    set error_inverted [expr {!$error_inverted}]
}
set error_net [$error_driver getNet]
set first_pin [lindex $error_chain end]
set first_cell [$first_pin getInst]
note "PSLVERR register [$error_register getName] pin [$error_pin getName], net [$error_net getName]"
note "first cell on the way to apb_pslverr: [$first_cell getName] ([[$first_cell getMaster] getName])"

# The register's net carries PSLVERR inverted, so an OR with the active-high
# reset gives the gated value at the port.
set register_net_inverted [string match QN [$error_pin getName]]
if {!$register_net_inverted} {
    fail "the PSLVERR register's net is not inverted; this ECO expects its QN"
}

# Synchronized APB reset: the input of PREADY's gate that comes from the
# reset synchronizer
lassign [trace_back apb_pready] ready_chain ready_driver ready_inverted
set ready_gate [$ready_driver getInst]
set ready_master [[$ready_gate getMaster] getName]
set reset_net ""
foreach input [signal_inputs $ready_gate] {
    if {[driven_from [$input getNet] {u_apb_reset_sync.stage2*}]} {
        set reset_net [$input getNet]
    }
}
if {$reset_net eq ""} {
    fail "no input of [$ready_gate getName] comes from the APB reset synchronizer"
}
# A NOR holds PREADY low while this input is 1, so the net is 1 in reset.
if {![string match NOR2* $ready_master] || $ready_inverted} {
    fail "PREADY's gate [$ready_gate getName] is $ready_master; the reset's polarity is not known"
}
note "synchronized APB reset, active high: net [$reset_net getName], gating PREADY in [$ready_gate getName] ($ready_master)"

# Free sites near the pin
# Runs of abutting fill cells within reach of the first cell, the nearest
# one that holds the gate.
set gate [$db findMaster $gate_master]
set width [$gate getWidth]
lassign [$first_cell getLocation] target_x target_y
set reach 10000
set by_row [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        continue
    }
    lassign [$inst getLocation] x y
    if {abs($x - $target_x) > $reach || abs($y - $target_y) > $reach} {
        continue
    }
    dict lappend by_row $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
}
set best ""
dict for {y cells} $by_row {
    set cells [lsort -integer -index 0 $cells]
    set run {}
    set run_end -1
    foreach cell [concat $cells [list {-1 -1 {}}]] {
        lassign $cell x end inst
        if {$x == $run_end} {
            lappend run $cell
            set run_end $end
            continue
        }
        if {[llength $run] > 0} {
            set run_x [lindex $run 0 0]
            if {$run_end - $run_x >= $width} {
                set distance [expr {abs($run_x - $target_x) + abs($y - $target_y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $run_x $y $run]
                }
            }
        }
        set run [list $cell]
        set run_end $end
    }
}
if {$best eq ""} {
    fail "no run of fill cells $width units wide within [expr {$reach / 1000.0}] um of [$first_cell getName]"
}
lassign $best distance gate_x gate_y run
set orient [[lindex $run 0 2] getOrient]
set removed {}
foreach cell $run {
    lassign $cell x end inst
    if {$x < $gate_x + $width} {
        lappend removed [$inst getName] [[$inst getMaster] getName]
    }
}
note "gate site: ([expr {$gate_x / 1000.0}], [expr {$gate_y / 1000.0}]) $orient, [expr {$distance / 1000.0}] um from [$first_cell getName]"

# Edit
global_route -start_incremental

foreach {name master} $removed {
    odb::dbInst_destroy [$block findInst $name]
    note "fill removed: $name ($master)"
}

set gate_inst [odb::dbInst_create $block $gate eco_pslverr_gate]
$gate_inst setOrient $orient
$gate_inst setLocation $gate_x $gate_y
$gate_inst setPlacementStatus PLACED

set gated_net [odb::dbNet_create $block eco_pslverr_gated_n]
$first_pin disconnect
$first_pin connect $gated_net
[$gate_inst findITerm A] connect $error_net
[$gate_inst findITerm B] connect $reset_net
[$gate_inst findITerm Y] connect $gated_net
global_connect
foreach iterm [$gate_inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
        fail "pin [[$iterm getMTerm] getName] of the gate is not connected"
    }
}
note "gate: [$gate_inst getName] ($gate_master) A [$error_net getName] B [$reset_net getName] Y [$gated_net getName] -> [$first_cell getName]/[[$first_pin getMTerm] getName]"

# Refill the row
set fill_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        dict set fill_masters [$master getName] 1
    }
}
set before [llength [$block getInsts]]
filler_placement -prefix ECO_FILLER_ [dict keys $fill_masters]
note "fill added: [expr {[llength [$block getInsts]] - $before}] cells"

# Route the touched nets alone
# The error net lost a pin and both it and the reset net gained one, so their
# wires are removed and routed again with the new net. Every other net is
# under dont_touch, which the detailed router leaves as it is.
set touched [list $error_net $reset_net $gated_net]
foreach net [list $error_net $reset_net] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

set touched_names {}
foreach net $touched {
    lappend touched_names [$net getName]
}
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $touched_names} {
        continue
    }
    lappend held [$net getName]
}
set_dont_touch [get_nets $held]
detailed_route -verbose 1
unset_dont_touch [get_nets $held]
note "nets routed: $touched_names"

# Checks
set faults [check_wiring]
note "wiring faults: $faults"
check_placement
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_checks -through [get_pins eco_pslverr_gate/Y] -path_delay min_max -format full > $out_dir/eco_paths.rpt

write_db $out_dir/6_1_fill.odb
close $report
