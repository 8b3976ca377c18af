# The slice's abstract LEF against its routed DEF: outline, signal pins and supply pins
#
# tclsh check_views_lef.tcl LEF DEF

if {[llength $argv] != 2} {
  puts "FAIL setup               usage: check_views_lef.tcl LEF DEF"
  exit 2
}
lassign $argv lef_file def_file
foreach file [list $lef_file $def_file] {
  if {![file readable $file]} {
    puts "FAIL setup               no file $file"
    exit 2
  }
}

set passed 0
set failed 0
proc result {ok item text} {
  if {$ok} {
    incr ::passed
    set word PASS
  } else {
    incr ::failed
    set word FAIL
  }
  puts [format "%-4s %-22s %s" $word $item $text]
}

# DEF: outline and pins, in um
# Each pin is {direction use {layer x1 y1 x2 y2} ...}.
set channel [open $def_file]
set units 0
set die {}
set in_pins 0
set entry ""
set def_pins {}
while {[gets $channel line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
    continue
  }
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} {
    set die [list $x1 $y1 $x2 $y2]
    continue
  }
  if {[regexp {^PINS } $line]} {
    set in_pins 1
    continue
  }
  if {!$in_pins} {
    continue
  }
  if {[regexp {^END PINS} $line]} {
    break
  }
  append entry " $line"
  if {![string match "*;" [string trimright $line]]} {
    continue
  }

  set tokens [regexp -all -inline {\S+} $entry]
  set entry ""
  set name [lindex $tokens 1]
  set direction ""
  set use SIGNAL
  set shapes {}
  set port_shapes {}
  for {set at 2} {$at < [llength $tokens]} {incr at} {
    switch -- [lindex $tokens $at] {
      DIRECTION { set direction [lindex $tokens [incr at]] }
      USE { set use [lindex $tokens [incr at]] }
      LAYER {
        lassign [lrange $tokens $at+1 $at+9] layer - x1 y1 - - x2 y2
        lappend port_shapes [list $layer $x1 $y1 $x2 $y2]
        incr at 9
      }
      PLACED -
      FIXED {
        lassign [lrange $tokens $at+1 $at+5] - x y - orientation
        if {$orientation ne "N"} {
          error "pin $name is placed with orientation $orientation, which this check does not read"
        }
        foreach shape $port_shapes {
          lassign $shape layer x1 y1 x2 y2
          lappend shapes [list $layer [expr {double($x + $x1) / $units}] [expr {double($y + $y1) / $units}] \
                                      [expr {double($x + $x2) / $units}] [expr {double($y + $y2) / $units}]]
        }
        set port_shapes {}
        incr at 5
      }
    }
  }
  dict set def_pins $name [list $direction $use $shapes]
}
close $channel
if {$units == 0 || [llength $die] != 4 || [dict size $def_pins] == 0} {
  result 0 lef_size "$def_file has no units, die area or pins"
  exit 2
}
lassign [lmap value $die {expr {double($value) / $units}}] die_x1 die_y1 die_x2 die_y2

# LEF: the macro's size and pins, obstructions left out
set channel [open $lef_file]
set lef_pins {}
set macro ""
set size {}
set pin ""
set layer ""
set in_obstruction 0
while {[gets $channel line] >= 0} {
  set words [regexp -all -inline {[^\s;]+} $line]
  switch -- [lindex $words 0] {
    MACRO { set macro [lindex $words 1] }
    SIZE { set size [list [lindex $words 1] [lindex $words 3]] }
    OBS { set in_obstruction 1 }
    PIN {
      set pin [lindex $words 1]
      dict set lef_pins $pin {INPUT SIGNAL {}}
    }
    DIRECTION {
      if {$pin ne ""} { dict set lef_pins $pin [lreplace [dict get $lef_pins $pin] 0 0 [lindex $words 1]] }
    }
    USE {
      if {$pin ne ""} { dict set lef_pins $pin [lreplace [dict get $lef_pins $pin] 1 1 [lindex $words 1]] }
    }
    LAYER { set layer [lindex $words 1] }
    RECT {
      if {$pin ne "" && !$in_obstruction} {
        set shapes [lindex [dict get $lef_pins $pin] 2]
        lappend shapes [concat $layer [lrange $words 1 4]]
        dict set lef_pins $pin [lreplace [dict get $lef_pins $pin] 2 2 $shapes]
      }
    }
    END {
      if {[lindex $words 1] eq $pin} {
        set pin ""
      } elseif {[llength $words] == 1 && $in_obstruction} {
        set in_obstruction 0
      }
    }
  }
}
close $channel

# Outline
set tolerance 0.0005
set design [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "wsg_slice"}]
if {$macro ne $design || [llength $size] != 2} {
  result 0 lef_size "$lef_file holds macro '$macro' with size '$size', not $design"
} else {
  lassign $size width height
  set die_width [expr {$die_x2 - $die_x1}]
  set die_height [expr {$die_y2 - $die_y1}]
  result [expr {abs($width - $die_width) < $tolerance && abs($height - $die_height) < $tolerance}] lef_size \
    [format "macro %s x %s um, die %.3f x %.3f um" $width $height $die_width $die_height]
}

# The edge that a pin's shapes touch, from their bounding box
proc bounding_box {shapes} {
  set xs {}
  set ys {}
  foreach shape $shapes {
    lappend xs [lindex $shape 1] [lindex $shape 3]
    lappend ys [lindex $shape 2] [lindex $shape 4]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc edge {box} {
  lassign $box x1 y1 x2 y2
  set edges {}
  if {abs($x1 - $::die_x1) < $::tolerance} { lappend edges west }
  if {abs($x2 - $::die_x2) < $::tolerance} { lappend edges east }
  if {abs($y1 - $::die_y1) < $::tolerance} { lappend edges south }
  if {abs($y2 - $::die_y2) < $::tolerance} { lappend edges north }
  return [expr {[llength $edges] ? [join $edges ,] : "inside"}]
}

proc same_box {a b} {
  foreach one $a other $b {
    if {abs($one - $other) >= $::tolerance} {
      return 0
    }
  }
  return 1
}

proc layers {shapes} {
  return [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
}

# Signal pins: name, direction, layer, edge and place
set signal_faults 0
set signal_count 0
set edge_count {}
dict for {name pin} $def_pins {
  lassign $pin direction use shapes
  if {$use in {POWER GROUND}} {
    continue
  }
  incr signal_count
  if {![dict exists $lef_pins $name]} {
    result 0 lef_pins "$name: in the DEF, not in the LEF"
    incr signal_faults
    continue
  }
  lassign [dict get $lef_pins $name] lef_direction lef_use lef_shapes
  set def_box [bounding_box $shapes]
  set faults {}
  if {$lef_direction ne $direction} {
    lappend faults "direction $lef_direction, DEF $direction"
  }
  if {$lef_use ne "SIGNAL"} {
    lappend faults "use $lef_use"
  }
  if {![llength $lef_shapes]} {
    lappend faults "no shape"
  } else {
    set lef_box [bounding_box $lef_shapes]
    if {[layers $lef_shapes] ne [layers $shapes]} {
      lappend faults "layer [layers $lef_shapes], DEF [layers $shapes]"
    }
    if {[edge $lef_box] ne [edge $def_box]} {
      lappend faults "edge [edge $lef_box], DEF [edge $def_box]"
    } elseif {![same_box $lef_box $def_box]} {
      lappend faults "shape at {$lef_box}, DEF {$def_box}"
    }
  }
  if {[llength $faults]} {
    result 0 lef_pins "$name: [join $faults {; }]"
    incr signal_faults
  }
  dict incr edge_count [edge $def_box]
}
dict for {name pin} $lef_pins {
  if {[lindex $pin 1] eq "SIGNAL" && ![dict exists $def_pins $name]} {
    result 0 lef_pins "$name: in the LEF, not in the DEF"
    incr signal_faults
  }
}
if {!$signal_faults} {
  set sides [join [lmap {side count} $edge_count {expr {"$count $side"}}] {, }]
  result 1 lef_pins "$signal_count signal pins agree with the DEF in name, direction, layer, edge and place ($sides)"
}

# Supply pins: on M9 only, strap for strap as in the DEF
set supply_faults 0
set supply_text {}
dict for {name pin} $def_pins {
  lassign $pin direction use shapes
  if {$use ni {POWER GROUND}} {
    continue
  }
  if {![dict exists $lef_pins $name]} {
    result 0 lef_supply "$name: in the DEF, not in the LEF"
    incr supply_faults
    continue
  }
  lassign [dict get $lef_pins $name] - lef_use lef_shapes
  set faults {}
  if {$lef_use ne $use} {
    lappend faults "use $lef_use, DEF $use"
  }
  if {[layers $lef_shapes] ne "M9"} {
    lappend faults "LEF layers [layers $lef_shapes]"
  }
  if {[layers $shapes] ne "M9"} {
    lappend faults "DEF layers [layers $shapes]"
  }
  set lef_boxes [lsort [lmap shape $lef_shapes {lmap value [lrange $shape 1 4] {format %.3f $value}}]]
  set def_boxes [lsort [lmap shape $shapes {lmap value [lrange $shape 1 4] {format %.3f $value}}]]
  if {$lef_boxes ne $def_boxes} {
    lappend faults "[llength $lef_boxes] shapes in the LEF and [llength $def_boxes] in the DEF, not the same"
  }
  if {[llength $faults]} {
    result 0 lef_supply "$name: [join $faults {; }]"
    incr supply_faults
  }
  lappend supply_text "$name [llength $shapes] straps"
}
dict for {name pin} $lef_pins {
  if {[lindex $pin 1] in {POWER GROUND} && ![dict exists $def_pins $name]} {
    result 0 lef_supply "$name: in the LEF, not in the DEF"
    incr supply_faults
  }
}
if {![llength $supply_text]} {
  result 0 lef_supply "the DEF has no supply pin"
} elseif {!$supply_faults} {
  result 1 lef_supply "[join $supply_text {, }], all on M9 and as in the DEF"
}

puts "lef: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
