# Setup and hold slack at the enable pins of the grid banks' clock gates

source [file join [file dirname [info script]] read_timing.tcl]

set enables [get_pins -hierarchical *g_gate.u_gate.u_icg/ENA]
if {[llength $enables] != 16} {
  puts "FAIL setup               [llength $enables] bank gate enable pins, 16 expected"
  exit 1
}
foreach scene {func_ss func_ff} {
  foreach side {max min} {
    set worst ""
    foreach path_end [find_timing_paths -to $enables -scenes $scene -path_delay $side \
                        -group_path_count 16 -endpoint_path_count 1] {
      set slack [expr {[$path_end slack] * 1e12}]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [$path_end pin]]]
      }
    }
    if {$worst eq ""} {
      puts "FAIL $scene $side: no timed path to a bank gate enable"
      exit 1
    }
    puts [format "INFO %s %s slack %.1f ps at %s" $scene [expr {$side eq "max" ? "setup" : "hold"}] {*}$worst]
  }
}
