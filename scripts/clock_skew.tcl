# Skew over every sink of clk, and slew on every clock-tree pin against the constraints' clock-path limit

# Clock-path slew limits, recorded as the constraints set them. A limit on a
# clock without -clock_path or -data_path binds its clock path too.
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  set positional [lmap arg $args {expr {[string match -* $arg] ? [continue] : $arg}}]
  if {"-clock_path" in $args || "-data_path" ni $args} {
    sta::parse_clk_cell_port_args [lindex $positional 1] clocks cells ports
    foreach clock $clocks {
      lappend ::clock_slew_limits [list $::sdc_mode [get_name $clock] [lindex $positional 0]]
    }
  }
  sdc_set_max_transition {*}$args
}

source [file join [file dirname [info script]] read_timing.tcl]

set passed 0
set failed 0
proc result {ok item figure} {
  if {$ok} {
    incr ::passed
    set word PASS
  } else {
    incr ::failed
    set word FAIL
  }
  puts [format "%-4s %-22s %s" $word $item $figure]
}

# One search fills every vertex with its arrivals.
set unused [find_timing_paths -path_delay max -group_path_count 1]

# {scene clock} -> latest arrival (ps) of the pin's rising edge on that clock's tree
proc clock_arrivals {pin} {
  set found [dict create]
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} {
      continue
    }
    set iterator [$vertex path_iterator rise max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      set tag [$path tag]
      if {[string first "(clock prop)" $tag] < 0} {
        continue
      }
      set words [split $tag]
      set key [list [lindex $words 1] [lindex $words 3]]
      set arrival [expr {[$path arrival] * 1e12}]
      if {![dict exists $found $key] || $arrival > [dict get $found $key]} {
        dict set found $key $arrival
      }
    }
    $iterator finish
  }
  return $found
}

proc carries_clock {pin} {
  return [expr {[dict size [clock_arrivals $pin]] > 0}]
}

# Walk the tree from the clock's source: a load whose cell passes the clock
# on is a tree pin, any other load is a sink.
proc clock_tree {source} {
  set tree [list $source]
  set sinks {}
  set queue [list $source]
  while {[llength $queue]} {
    set queue [lassign $queue driver]
    set iterator [$driver connected_pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {$pin eq $driver || [get_property $pin direction] ne "input"} {
        continue
      }
      lappend tree $pin
      set outputs {}
      foreach output [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"] {
        if {[carries_clock $output]} {
          lappend outputs $output
        }
      }
      if {[llength $outputs] == 0} {
        lappend sinks $pin
      }
      lappend tree {*}$outputs
      lappend queue {*}$outputs
    }
    $iterator finish
  }
  return [list $tree $sinks]
}

foreach clock [get_clocks *] {
  set name [get_name $clock]
  set source [sta::get_port_pin [get_ports [get_full_name [lindex [get_property $clock sources] 0]]]]
  lassign [clock_tree $source] tree($name) sinks($name)
}

# Skew at every sink of clk, SRAM clock pins included
set skew_limit 60.0
set sram_pins {}
foreach pin $sinks(clk) {
  if {[get_property [$pin instance] ref_name] eq "fakeram_256x64"} {
    lappend sram_pins $pin
  }
}
set register_count [expr {[llength $sinks(clk)] - [llength $sram_pins]}]

foreach scene [lmap scene $scenes {expr {[string match func_* $scene] ? $scene : [continue]}}] {
  set arrivals {}
  set register_sum 0.0
  set missing 0
  foreach pin $sinks(clk) {
    set found [clock_arrivals $pin]
    if {![dict exists $found [list $scene clk]]} {
      incr missing
      continue
    }
    set arrival [dict get $found [list $scene clk]]
    lappend arrivals $arrival
    if {$pin ni $sram_pins} {
      set register_sum [expr {$register_sum + $arrival}]
    } else {
      lappend sram_arrivals($scene) $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    result 0 clock_skew "$scene: no arrival found at any of [llength $sinks(clk)] sinks of clk"
    continue
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set skew [expr {$latest - $earliest}]
  result [expr {$skew <= $skew_limit && $missing == 0 && [llength $sram_pins] == 17}] clock_skew \
    [format "%s: %.1f ps over %d registers and %d SRAM clock pins (latency %.1f to %.1f ps,\
      limit %.0f ps, %d sinks without arrival)" \
      $scene $skew $register_count [llength $sram_pins] $earliest $latest $skew_limit $missing]

  if {$register_count > 0 && [info exists sram_arrivals($scene)]} {
    set mean [expr {$register_sum / $register_count}]
    set offsets [lmap arrival $sram_arrivals($scene) {expr {$mean - $arrival}}]
    puts [format "%-4s %-22s %s: SRAM clock pins %.1f to %.1f ps before the register mean of %.1f ps\
      (late arrivals; sram_clock.tcl checks the lead over each SRAM's drivers)" INFO sram_clock_early $scene \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean]
  }
}

# Clock-path slew at each mode and corner
if {[llength $clock_slew_limits] == 0} {
  puts [format "%-4s %-22s %s" INFO clock_path_slew "the constraints set no clock-path transition limit"]
}
foreach limit $clock_slew_limits {
  lassign $limit mode clock value
  if {![info exists tree($clock)]} {
    result 0 clock_path_slew "$mode $clock: no such clock in the design"
    continue
  }
  foreach scene [lmap scene $scenes {expr {[string match ${mode}_* $scene] ? $scene : [continue]}}] {
    set scene_objects [sta::find_scenes_matching $scene]
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin $tree($clock) {
      foreach vertex [$pin vertices] {
        if {$vertex eq "NULL"} {
          continue
        }
        foreach transition {rise fall} {
          set slew [$vertex slew_scenes_string $transition $scene_objects max 0 3]
          if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
          }
          if {$slew > $value} {
            incr over
          }
        }
      }
    }
    result [expr {$over == 0}] clock_path_slew [format "%s %s: worst %.1f ps at %s over %d tree pins\
      (limit %s ps, %d transitions over)" $scene $clock $worst $worst_pin [llength $tree($clock)] $value $over]
  }
}

puts "clock_skew: $passed passed, $failed failed"
exit [expr {$failed > 0}]
