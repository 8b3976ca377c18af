# Setup and hold slack at every port of the slice, timed flat or as its Liberty model

foreach name {VIEW_SIDE VIEW_CORNER SDC TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup               $name is not set"
    exit 2
  }
}
set side $::env(VIEW_SIDE)
set corner $::env(VIEW_CORNER)
set corner_tag [dict get {ss SS ff FF} $corner]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set design [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "wsg_slice"}]
suppress_msg 1212

# Flat: the routed netlist on its parasitics, the SRAM by its typical view
if {$side eq "flat"} {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty $library_dir/asap7sc7p5t_[format $group $vt $corner_tag]
    }
  }
  read_liberty $library_dir/fakeram_256x64.lib
  read_verilog $::env(NETLIST)
  link_design $design
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  # A load set after the constraints have asked for clock arrivals reaches
  # the delay calculation only once the parasitics are read again.
  read_spef $::env(SPEF)
}

# Model: one instance of the Liberty cell in a shell with the same ports
if {$side eq "model"} {
  read_liberty $library_dir/asap7sc7p5t_INVBUF_RVT_${corner_tag}_nldm_220122.lib.gz
  read_liberty $::env(LIBERTY)
  set cell [lindex [get_lib_cells */$design] 0]
  if {$cell eq ""} {
    puts "FAIL setup               $::env(LIBERTY) has no cell $design"
    exit 2
  }

  set names {}
  set declarations {}
  set connections {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set direction [sta::liberty_port_direction $port]
    if {$direction ni {input output} || [$port is_pwr_gnd]} {
      continue
    }
    set name [$port name]
    set range ""
    regexp {(\[\d+:\d+\])$} [$port bus_name] -> range
    lappend names $name
    lappend declarations "  $direction $range $name;"
    lappend connections ".$name\($name\)"
  }
  $ports finish

  set shell_file [file rootname $::env(TABLE)].v
  set shell [open $shell_file w]
  puts $shell "module ${design}_shell ([join $names {, }]);"
  puts $shell [join $declarations \n]
  puts $shell "  $design u_slice ([join $connections {, }]);"
  puts $shell "endmodule"
  close $shell
  read_verilog $shell_file
  link_design ${design}_shell

  # The hand-off SDC names the slice as its design and derates the SRAM
  # cells inside it, which the shell does not hold.
  set source [open $::env(SDC)]
  set text [read $source]
  close $source
  set kept [open [file rootname $::env(TABLE)].sdc w]
  foreach line [split $text \n] {
    if {[string match "current_design *" $line] || [string match "*get_lib_cells*fakeram*" $line]} {
      continue
    }
    puts $kept $line
  }
  close $kept
  read_sdc [file rootname $::env(TABLE)].sdc
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Ports
# Each port's slack is that of its worst path (from an input, to an output),
# with the period of the clock that times it. A path that ends on a
# set_max_delay is marked, and so are the clock ports, whose arcs are the
# reference of every other port's.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc worst_path {port side} {
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set worst {}
  foreach end [find_timing_paths $direction $port -path_delay $side -group_path_count 1] {
    set slack [expr {[$end slack] * 1e12}]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set period [expr {[$end target_clk] eq "NULL" ? "-" : [format %.1f [get_property [$end target_clk] period]]}]
      set worst [list $slack $period [expr {[$end is_path_delay] ? "max_delay" : "-"}]]
    }
  }
  return $worst
}

set rows {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  if {$name in $clock_ports} {
    lappend rows [list $name $direction - - - clock]
    continue
  }
  set row [list $name $direction]
  set period -
  set bound -
  foreach side {max min} {
    set worst [worst_path $port $side]
    if {[llength $worst]} {
      lappend row [format %.3f [lindex $worst 0]]
      if {$period eq "-"} {
        set period [lindex $worst 1]
      }
      if {[lindex $worst 2] ne "-"} {
        set bound [lindex $worst 2]
      }
    } else {
      lappend row -
    }
  }
  lappend rows [concat $row [list $period $bound]]
}

set table [open $::env(TABLE) w]
foreach row [lsort -dictionary -index 0 $rows] {
  puts $table [join $row \t]
}
close $table
puts "ports: [llength $rows] written to $::env(TABLE)"
