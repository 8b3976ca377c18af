# Final netlist and parasitics of wsg_slice at SS and FF, one scene per mode and corner

foreach name {NETLIST SPEF SDC_FUNC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL setup               $name is not set or names no readable file"
    exit 2
  }
}

set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
proc corner_libraries {corner} {
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      lappend files $::library_dir/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  # The SRAM has a typical view only, so it serves both corners.
  lappend files $::library_dir/fakeram_256x64.lib
  return $files
}

set modes [list func $::env(SDC_FUNC)]
if {[info exists ::env(SDC_SHIFT)] && $::env(SDC_SHIFT) ne ""} {
  lappend modes shift $::env(SDC_SHIFT)
}

suppress_msg 1212 1111
set corners {ss SS ff FF}
foreach {corner tag} $corners {
  set libraries($corner) [corner_libraries $tag]
  foreach library $libraries($corner) {
    read_liberty $library
  }
}
read_verilog $::env(NETLIST)
link_design [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "wsg_slice"}]

# clock_tree_built tells the constraints that latencies are propagated
set ::clock_tree_built 1
foreach {mode sdc} $modes {
  set ::sdc_mode $mode
  read_sdc -mode $mode $sdc
}
# Each corner reads its own copy of the parasitics. Scenes that share one set
# also share its reduced nets, which times FF with SS pin loads.
foreach {corner tag} $corners {
  read_spef -name $corner $::env(SPEF)
}
set scenes {}
foreach {mode sdc} $modes {
  foreach {corner tag} $corners {
    define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner) -spef $corner
    lappend scenes ${mode}_$corner
  }
}
