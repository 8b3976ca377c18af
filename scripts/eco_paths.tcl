# Setup and hold of the paths through the unmapped-address term of release 1.4

source [file join [file dirname [info script]] read_timing.tcl]

set term [get_nets eco_unmapped_error_eco]
if {[llength $term] != 1} {
  puts "FAIL setup               no net eco_unmapped_error_eco in the netlist"
  exit 1
}
set endpoint [get_pins -of_objects $term -filter "direction == input"]
if {[llength $endpoint] != 1} {
  puts "FAIL setup               eco_unmapped_error_eco has [llength $endpoint] loads, 1 expected"
  exit 1
}
set status 0
foreach {scene side} {func_ss max shift_ss max func_ff min shift_ff min} {
  set ends [find_timing_paths -to $endpoint -scenes $scene -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    puts "FAIL $scene: no timed path to [get_full_name $endpoint]"
    set status 1
    continue
  }
  set slack [expr {[[lindex $ends 0] slack] * 1e12}]
  puts [format "%s %s %s slack %.1f ps at %s" [expr {$slack < 0 ? "FAIL" : "INFO"}] $scene \
          [expr {$side eq "max" ? "setup" : "hold"}] $slack [get_full_name $endpoint]]
  if {$slack < 0} {
    set status 1
  }
  report_checks -to $endpoint -scenes $scene -path_delay $side -format full_clock_expanded -digits 1
}
exit $status
