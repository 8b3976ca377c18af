# SRAM clock lead over the registers that feed each SRAM, and the margins that bound it

# Windows
# Triples of an SRAM name pattern, the least lead at FF and the greatest lead
# at SS, in ps, which SRAM_WINDOWS can replace. The lead is the mean clock
# arrival of the registers that drive an SRAM's inputs less the arrival at its
# clock pin, so a late clock has a negative lead. Each SRAM takes the first
# pattern that matches it.
set windows {
  u_lane_*.u_bank_*.u_ram 3 35
  u_kernel.u_table.u_ram -25 35
}
if {[info exists ::env(SRAM_WINDOWS)]} {
  set windows $::env(SRAM_WINDOWS)
}

proc give_up {message} {
  puts "FAIL setup               $message"
  puts "sram_clock: 0 passed, 1 failed"
  exit 2
}
if {[llength $windows] == 0 || [llength $windows] % 3 != 0} {
  give_up "the windows must be triples of pattern, least lead at FF and greatest lead at SS"
}
foreach {pattern low high} $windows {
  if {![string is double -strict $low] || ![string is double -strict $high]} {
    give_up "the window of $pattern is not two numbers in ps ($low, $high)"
  }
}

# Parasitics
# Sign-off extracts one set for all corners, so SPEF_FF defaults to SPEF_SS,
# and that to the SPEF of the other scripts.
if {![info exists ::env(SPEF_SS)] && [info exists ::env(SPEF)]} {
  set ::env(SPEF_SS) $::env(SPEF)
}
if {![info exists ::env(SPEF_FF)] && [info exists ::env(SPEF_SS)]} {
  set ::env(SPEF_FF) $::env(SPEF_SS)
}
foreach name {NETLIST SDC_FUNC SPEF_SS SPEF_FF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    give_up "$name is not set or names no readable file"
  }
}

# Libraries, netlist and constraints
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

suppress_msg 1111 1140 1212
foreach {corner tag} {ss SS ff FF} {
  set libraries($corner) [corner_libraries $tag]
  foreach library $libraries($corner) {
    read_liberty $library
  }
}
read_verilog $::env(NETLIST)
link_design [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "wsg_slice"}]

set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)

# Each corner reads its own copy of the parasitics, even where the files are
# one. Two scenes on one set share its reduced nets, so one corner can be
# timed with the other's pin loads, which moved FF hold at a bank input by 3 ps.
read_spef -name ss $::env(SPEF_SS)
read_spef -name ff $::env(SPEF_FF)
define_scene func_ss -mode func -liberty $libraries(ss) -spef ss
define_scene func_ff -mode func -liberty $libraries(ff) -spef ff
set scenes {func_ss func_ff}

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

# Early and late clk arrival (ps) of the rising edge at a pin in one scene,
# empty where there is none
proc clock_arrival {pin scene} {
  set found {}
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} {
      continue
    }
    foreach side {min max} {
      set iterator [$vertex path_iterator rise $side]
      while {[$iterator has_next]} {
        set path [$iterator next]
        set tag [$path tag]
        set words [split $tag]
        if {[string first "(clock prop)" $tag] >= 0 && [lindex $words 1] eq $scene && [lindex $words 3] eq "clk"} {
          dict lappend found $side [expr {[$path arrival] * 1e12}]
        }
      }
      $iterator finish
    }
  }
  if {![dict exists $found min] || ![dict exists $found max]} {
    return ""
  }
  list [tcl::mathfunc::min {*}[dict get $found min]] [tcl::mathfunc::max {*}[dict get $found max]]
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

# Worst slack (ps) of the paths that the arguments select, with endpoint and
# startpoint, empty where there is no such path
proc worst_path {scene side args} {
  set worst ""
  foreach path_end [find_timing_paths {*}$args -scenes $scene -path_delay $side -group_path_count 1] {
    set slack [expr {[$path_end slack] * 1e12}]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [$path_end pin]] [get_full_name [get_property $path_end startpoint]]]
    }
  }
  return $worst
}

# Registers of clk and the SRAMs
set srams {}
set register_pins {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  if {[get_property [$pin instance] ref_name] eq "fakeram_256x64"} {
    lappend srams [get_full_name [$pin instance]]
  } else {
    dict set register_pins [get_full_name $pin] $pin
  }
}
set srams [lsort $srams]
if {[llength $srams] != 17 || [dict size $register_pins] == 0} {
  result 0 sram_clock "[llength $srams] SRAMs and [dict size $register_pins] registers on clk, 17 SRAMs expected"
  puts "sram_clock: $passed passed, $failed failed"
  exit 1
}

# Register arrivals
# The skew limit is held on late arrivals, as the skew check reads them.
set skew_limit 60.0
foreach scene $scenes {
  set middles {}
  set lates {}
  dict for {name pin} $register_pins {
    set arrival [clock_arrival $pin $scene]
    if {$arrival ne ""} {
      set middle [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}]
      dict set register_arrival($scene) $name $middle
      lappend middles $middle
      lappend lates [lindex $arrival 1]
    }
  }
  set register_count($scene) [llength $middles]
  if {$register_count($scene) == 0} {
    result 0 sram_clock "$scene: no clk arrival at any of [dict size $register_pins] registers"
    puts "sram_clock: $passed passed, $failed failed"
    exit 1
  }
  set register_mean($scene) [mean $middles]
  set late_low($scene) [tcl::mathfunc::min {*}$lates]
  set late_high($scene) [tcl::mathfunc::max {*}$lates]
  puts [format "%-4s %-22s %s: %d of %d registers, mean %.1f ps, late arrivals %.1f to %.1f ps" INFO register_clock \
    $scene $register_count($scene) [dict size $register_pins] $register_mean($scene) $late_low($scene) $late_high($scene)]
}

# Margins of each SRAM
# A later SRAM clock spends the hold margin at its inputs, the setup margin
# of its reads and the skew room below the earliest register. An earlier one
# spends the setup margin at its inputs, the hold margin of its reads and the
# skew room above the latest register. A move made in the SRAM's own branch
# pays the 5% derate on top, so each margin is divided by 1.05.
set derate 1.05
foreach sram $srams {
  set inputs [get_pins -of_objects [get_cells $sram] -filter "direction == input"]
  set inputs [lmap pin $inputs {expr {[get_property $pin lib_pin_name] eq "clk" ? [continue] : $pin}}]
  set clock_pin [get_pins $sram/clk]
  set drivers {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[dict exists $register_pins [get_full_name $pin]]} {
      lappend drivers [get_full_name $pin]
    }
  }
  set driver_count($sram) [llength $drivers]

  foreach scene $scenes {
    set missing {}
    if {$register_count($scene) < [dict size $register_pins]} {
      lappend missing "arrival at [expr {[dict size $register_pins] - $register_count($scene)}] registers"
    }
    set arrival [clock_arrival $clock_pin $scene]
    if {$arrival eq ""} {
      lappend missing "clock arrival"
    }
    set driver_arrivals {}
    foreach driver $drivers {
      if {[dict exists $register_arrival($scene) $driver]} {
        lappend driver_arrivals [dict get $register_arrival($scene) $driver]
      }
    }
    if {[llength $driver_arrivals] == 0} {
      lappend missing "driving register"
    }
    set paths [dict create \
      hold_in [worst_path $scene min -from [get_clocks clk] -to $inputs] \
      setup_in [worst_path $scene max -from [get_clocks clk] -to $inputs] \
      hold_read [worst_path $scene min -from $clock_pin -to [get_clocks clk]] \
      setup_read [worst_path $scene max -from $clock_pin -to [get_clocks clk]]]
    dict for {margin worst} $paths {
      if {$worst eq ""} {
        lappend missing "$margin path"
      }
    }
    set entry [dict create missing $missing paths $paths]
    if {[llength $missing] == 0} {
      lassign $arrival early late
      set middle [expr {($early + $late) / 2}]
      set lead [expr {[mean $driver_arrivals] - $middle}]
      set margins [dict create \
        hold_in [lindex [dict get $paths hold_in] 0] \
        setup_read [lindex [dict get $paths setup_read] 0] \
        skew_late [expr {$late_low($scene) + $skew_limit - $late}] \
        setup_in [lindex [dict get $paths setup_in] 0] \
        hold_read [lindex [dict get $paths hold_read] 0] \
        skew_early [expr {$late - ($late_high($scene) - $skew_limit)}]]
      foreach {side margins_of_side} [list later {hold_in setup_read skew_late} earlier {setup_in hold_read skew_early}] {
        set binding ""
        foreach margin $margins_of_side {
          if {$binding eq "" || [dict get $margins $margin] < [dict get $margins $binding]} {
            set binding $margin
          }
        }
        dict set entry $side [expr {[dict get $margins $binding] / $derate}]
        dict set entry ${side}_by $binding
      }
      dict set entry arrival $middle
      dict set entry drivers [mean $driver_arrivals]
      dict set entry lead $lead
      dict set entry lead_all [expr {$register_mean($scene) - $middle}]
      dict set entry margins $margins
      dict set entry low [expr {$lead - [dict get $entry later]}]
      dict set entry high [expr {$lead + [dict get $entry earlier]}]
    }
    set figures($sram,$scene) $entry
  }
}

# Table
foreach scene $scenes {
  puts ""
  puts "$scene, ps: lead over the driving registers (and over all registers), margins, and the lead at which the\
    first margin runs out"
  puts [format "%-24s %4s %6s %6s %6s %7s %8s %7s %8s %7s %7s %6s %7s  %s" SRAM regs clock lead (all) hold_in \
    setup_in hold_rd setup_rd skew_lt skew_er lowest highest "bound by"]
  foreach sram $srams {
    set entry $figures($sram,$scene)
    if {[llength [dict get $entry missing]]} {
      puts [format "%-24s no %s" $sram [join [dict get $entry missing] ", no "]]
      continue
    }
    set margins [dict get $entry margins]
    puts [format "%-24s %4d %6.1f %6.1f %6.1f %7.1f %8.1f %7.1f %8.1f %7.1f %7.1f %6.1f %7.1f  %s" $sram \
      $driver_count($sram) [dict get $entry arrival] [dict get $entry lead] [dict get $entry lead_all] \
      [dict get $margins hold_in] [dict get $margins setup_in] [dict get $margins hold_read] \
      [dict get $margins setup_read] [dict get $margins skew_late] [dict get $margins skew_early] \
      [dict get $entry low] [dict get $entry high] "[dict get $entry later_by], [dict get $entry earlier_by]"]
  }
}
puts ""

# Bank clock gates
# A grid bank's clock passes its gate and the buffer behind it. The delay
# from the gate's clock pin to the SRAM's, late arrivals, is reported beside
# the lead at each corner.
foreach scene $scenes {
  puts "$scene, ps: delay from each bank's gate clock pin to its SRAM clock pin, and the SRAM's lead"
  foreach sram $srams {
    set gate [get_pins -quiet [string map {.u_ram .g_gate.u_gate.u_icg} $sram]/CLK]
    if {[llength $gate] == 0} {
      continue
    }
    set gate_arrival [clock_arrival $gate $scene]
    set ram_arrival [clock_arrival [get_pins $sram/clk] $scene]
    set entry $figures($sram,$scene)
    if {$gate_arrival eq "" || $ram_arrival eq "" || [llength [dict get $entry missing]]} {
      puts [format "%-4s %-22s %s %s: no arrival at the gate or the SRAM" INFO bank_gate $scene $sram]
      continue
    }
    puts [format "%-4s %-22s %s %-40s gate to SRAM %6.1f  lead %6.1f" INFO bank_gate $scene $sram \
      [expr {[lindex $ram_arrival 1] - [lindex $gate_arrival 1]}] [dict get $entry lead]]
  }
}
puts ""

# Worst paths behind the margins
foreach scene $scenes {
  foreach margin {hold_in setup_in hold_read setup_read} {
    set worst ""
    foreach sram $srams {
      set path [dict get $figures($sram,$scene) paths $margin]
      if {$path ne "" && ($worst eq "" || [lindex $path 0] < [lindex $worst 0])} {
        set worst $path
      }
    }
    if {$worst ne ""} {
      puts [format "%-4s %-22s %s: %.1f ps, %s from %s" INFO $margin $scene {*}$worst]
    }
  }
}

# Leads that every SRAM of a window, and all 17, would take
proc room {scene members} {
  set lows {}
  set highs {}
  foreach sram $members {
    set entry $::figures($sram,$scene)
    if {[llength [dict get $entry missing]] == 0} {
      lappend lows [list [dict get $entry low] $sram]
      lappend highs [list [dict get $entry high] $sram]
    }
  }
  if {[llength $lows] == 0} {
    return "no figures"
  }
  set low [lindex [lsort -real -decreasing -index 0 $lows] 0]
  set high [lindex [lsort -real -increasing -index 0 $highs] 0]
  format "%.1f ps (%s) to %.1f ps (%s)" [lindex $low 0] [lindex $low 1] [lindex $high 0] [lindex $high 1]
}
foreach sram $srams {
  set window($sram) ""
  foreach {pattern low high} $windows {
    if {[string match $pattern $sram]} {
      set window($sram) [list $pattern $low $high]
      dict lappend members $pattern $sram
      break
    }
  }
}
foreach scene $scenes {
  foreach {pattern low high} $windows {
    if {[dict exists $members $pattern]} {
      puts [format "%-4s %-22s %s %s: lead %s" INFO sram_clock_room $scene $pattern \
        [room $scene [dict get $members $pattern]]]
    }
  }
  puts [format "%-4s %-22s %s all 17: lead %s" INFO sram_clock_room $scene [room $scene $srams]]
}
puts ""

# Check
foreach sram $srams {
  set problems {}
  if {$window($sram) eq ""} {
    lappend problems "no window names it"
    set low -Inf
    set high Inf
  } else {
    lassign $window($sram) pattern low high
  }
  if {$driver_count($sram) == 0} {
    lappend problems "no driving register"
  }
  set leads {}
  foreach scene {func_ff func_ss} {
    set entry $figures($sram,$scene)
    if {[llength [dict get $entry missing]]} {
      lappend problems "$scene has no [join [dict get $entry missing] {, no }]"
      continue
    }
    lappend leads [format "%.1f ps at %s" [dict get $entry lead] [string toupper [string range $scene end-1 end]]]
  }
  if {[llength $problems] == 0} {
    set lead_ff [dict get $figures($sram,func_ff) lead]
    set lead_ss [dict get $figures($sram,func_ss) lead]
    if {$lead_ff < $low} {
      lappend problems [format "%.1f ps short of the least lead at FF" [expr {$low - $lead_ff}]]
    }
    if {$lead_ss > $high} {
      lappend problems [format "%.1f ps over the greatest lead at SS" [expr {$lead_ss - $high}]]
    }
  }
  set figure "$sram: lead [join $leads {, }] (window: at least $low at FF, at most $high at SS)"
  if {[llength $problems]} {
    append figure ", [join $problems {, }]"
  }
  result [expr {[llength $problems] == 0}] sram_clock $figure
}

puts "sram_clock: $passed passed, $failed failed"
exit [expr {$failed > 0}]
