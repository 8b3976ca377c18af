# Synthesis of a slice top at the slow corner
# gatesyn tools/synth_top.tcl OUT_DIR THREADS TOP

# The four-lane slice keeps synth.tcl, whose content is part of the inputs
# that release 1.1 rebuilds from. Both scripts must stay alike.
lassign $argv out_dir threads top
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count $threads

# Libraries: slow corner, LVT first, the SRAM last
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF_*_220122 SIMPLE_*_211120 AO_*_211120 OA_*_211120 SEQ_*_220123} {
        set pattern [string map [list * ${vt}_SS_nldm] asap7sc7p5t_$group]
        read_liberty [glob $lib_dir/$pattern.lib*]
    }
}
read_liberty $lib_dir/fakeram_256x64.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [list \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram_256x64.lef]

# Cells
# DFFHQx4 has no scan twin, so flops must map to DFFHQN. The rest follows the
# platform's list.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# Registers
# Sign-off pairs registers with the RTL by name, and the stall copies and the
# per-lane broadcast registers are equal by design but must stay apart.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top [lsort [glob rtl/*.sv]]
read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize -stages $out_dir/stages

report_results
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_register_record $out_dir/synth_registers.tsv
write_netlist $out_dir/$top.v
