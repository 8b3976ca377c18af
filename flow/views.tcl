# Hand-off views of one corner (VIEW_CORNER is slow or fast)

set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set results $::env(RESULTS_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner_tag [dict get {slow SS fast FF} $corner]
set view_tag [dict get {slow ss fast ff} $corner]

foreach vt {LVT RVT SLVT} {
    foreach library [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner_tag}_nldm_*.lib*]] {
        read_liberty $library
    }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_db $results/6_final.odb

# The SDC's driving cells name the slow library and would add their delay to
# every arc of the model, so the views are written without them.
set ::clock_tree_built 1
set ::abstract_views 1
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
read_spef $results/6_final.spef

write_timing_model -library_name wsg_slice_$view_tag $view_dir/wsg_slice_$view_tag.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/wsg_slice.lef
}
