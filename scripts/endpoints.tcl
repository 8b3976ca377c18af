# Setup slack and arrival spread over the stall and broadcast endpoints of the final layout

set stall_pattern [expr {[info exists ::env(STALL_PATTERN)] ? $::env(STALL_PATTERN) : "*u_hazard?stall_*"}]
set broadcast_pattern [expr {[info exists ::env(BROADCAST_PATTERN)] ? $::env(BROADCAST_PATTERN) : "*bcast_*"}]

set ::env(SDC_SHIFT) ""
source [file join [file dirname [info script]] read_timing.tcl]

proc registers_matching {pattern} {
  set cells {}
  foreach cell [all_registers -cells] {
    if {[string match $pattern [string map {\\ ""} [get_full_name $cell]]]} {
      lappend cells $cell
    }
  }
  return $cells
}

set stall_registers [registers_matching $stall_pattern]
set broadcast_registers [registers_matching $broadcast_pattern]
set broadcast_inputs [get_pins -quiet -of_objects $broadcast_registers -filter "lib_pin_name == D"]
if {[llength $stall_registers] == 0 || [llength $broadcast_registers] == 0} {
  puts "FAIL setup               [llength $stall_registers] registers match $stall_pattern,\
    [llength $broadcast_registers] match $broadcast_pattern"
  puts "endpoints: 0 passed, 1 failed"
  exit 2
}

# Registers found
# STALL_REGISTERS, where given, lists the registers that the stall pattern
# must find, by their RTL names, and BROADCAST_LANES the number of lanes that
# must hold broadcast registers. A pattern written for the other slice then
# fails here instead of timing the wrong group.
set register_checks {}
proc rtl_name {cell} {
  regsub {\$.*$} [string map {\\ ""} [get_full_name $cell]] ""
}
if {[info exists ::env(STALL_REGISTERS)]} {
  set found [lsort [lmap cell $stall_registers {rtl_name $cell}]]
  set expected [lsort $::env(STALL_REGISTERS)]
  lappend register_checks [list [expr {$found eq $expected}] stall_registers \
    "[llength $found] found ([join $found {, }]), [llength $expected] expected"]
}
if {[info exists ::env(BROADCAST_LANES)]} {
  set lanes [dict create]
  foreach cell $broadcast_registers {
    set lane other
    regexp {^u_lane_(\d+)\.} [rtl_name $cell] -> lane
    dict incr lanes $lane
  }
  set found [lsort -dictionary [dict keys $lanes]]
  set expected {}
  for {set lane 0} {$lane < $::env(BROADCAST_LANES)} {incr lane} {
    lappend expected $lane
  }
  set counts [lmap lane $found {string cat "$lane: [dict get $lanes $lane]"}]
  lappend register_checks [list [expr {$found eq $expected}] broadcast_lanes \
    "registers in lanes [join $counts {, }], lanes 0 to [expr {$::env(BROADCAST_LANES) - 1}] expected"]
}

# worst path into each endpoint, as {endpoint slack arrival pin} with times in ps
proc endpoint_paths {scene args} {
  set rows {}
  foreach path_end [find_timing_paths {*}$args -scenes $scene -path_delay max \
                      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [$path_end pin]
    # The next flop of a scan chain, or the chain's output port, is no
    # functional load.
    if {[string match "scan_out*" [get_full_name $pin]]} {
      continue
    }
    if {[get_property $pin lib_pin_name] eq "SI"} {
      continue
    }
    lappend rows [list [get_full_name $pin] [expr {[$path_end slack] * 1e12}] \
      [expr {[$path_end data_arrival_time] * 1e12}] [get_property $pin lib_pin_name]]
  }
  return $rows
}

# Endpoint groups
set groups [list \
  stall         [list -from $stall_registers] \
  broadcast_in  [list -to $broadcast_inputs] \
  broadcast_out [list -from $broadcast_registers]]

# Table
puts [format "%-14s %9s %9s  %-24s %-24s" group endpoints "WNS SS" "arrival SS (spread)" "arrival FF (spread)"]
foreach {group selection} $groups {
  foreach scene {func_ss func_ff} {
    set rows($scene) [endpoint_paths $scene {*}$selection]
    set arrivals [lmap row $rows($scene) {lindex $row 2}]
    if {[llength $arrivals]} {
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      set span($scene) [format "%.0f to %.0f (%.0f)" $low $high [expr {$high - $low}]]
    } else {
      set span($scene) "none"
    }
  }
  set count [llength $rows(func_ss)]
  set worst [lindex [lsort -real -index 1 $rows(func_ss)] 0]
  set wns [expr {$count ? [format %.1f [lindex $worst 1]] : "none"}]
  puts [format "%-14s %9d %9s  %-24s %-24s" $group $count $wns $span(func_ss) $span(func_ff)]
  lappend results [list $group $count $worst]
  set kinds [dict create]
  foreach row $rows(func_ss) {
    dict incr kinds [regsub {\[\d+\]$} [lindex $row 3] ""]
  }
  set kind_counts [lmap {kind number} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
    string cat "$number $kind"
  }]
  lappend pin_kinds "$group: [join $kind_counts {, }]"
}
puts ""
puts "endpoint pins by kind"
puts [join $pin_kinds \n]
puts ""

# Setup slack at SS
set failed 0
foreach item $register_checks {
  lassign $item ok name figure
  if {!$ok} {
    incr failed
  }
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure]
}
foreach item $results {
  lassign $item group count worst
  set ok [expr {$count > 0 && [lindex $worst 1] >= 0.0}]
  if {!$ok} {
    incr failed
  }
  if {$count} {
    set figure [format "setup slack %.1f ps at SS, worst at %s" [lindex $worst 1] [lindex $worst 0]]
  } else {
    set figure "no endpoints"
  }
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $group $figure]
}
puts "endpoints: [expr {[llength $results] + [llength $register_checks] - $failed}] passed, $failed failed"
exit [expr {$failed > 0}]
