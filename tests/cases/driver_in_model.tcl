#!/usr/bin/env tclsh
# A timing model that counts the clk port's driving cell into every clk arc: tclsh driver_in_model.tcl IN OUT
# The BUFx4 that the constraints put on clk delays the clock by about 25 ps at
# SS, so each clk-to-output delay grows by that much, each setup check shrinks
# and each hold check grows.

lassign $argv in_file out_file
set driver_ps 25.0

set handle [open $in_file]
set lines [split [read -nonewline $handle] \n]
close $handle

set related ""
set type ""
set table ""
set shifted 0
set out {}
foreach line $lines {
  if {[regexp {^\s*(timing|pin|bus)\s*\(} $line]} {
    set related ""
    set type ""
    set table ""
  } elseif {[regexp {related_pin\s*:\s*"([^"]*)"} $line -> related]} {
  } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
  } elseif {[regexp {^\s*(\w+)\s*\(\w*\)\s*\{} $line -> table]} {
  } elseif {$related eq "clk" && [regexp {^\s*(values\()?"[-0-9.eE+,]+"} $line]} {
    set shift 0.0
    if {$table in {cell_rise cell_fall}} {
      set shift $driver_ps
    } elseif {$table in {rise_constraint fall_constraint}} {
      set shift [expr {[string match setup_* $type] ? -$driver_ps : [string match hold_* $type] ? $driver_ps : 0.0}]
    }
    if {$shift != 0.0} {
      set pieces [regexp -all -inline {"[^"]*"|[^"]+} $line]
      set line [join [lmap piece $pieces {
        if {![string match {"*} $piece]} {
          set piece
        } else {
          set numbers [split [string trim $piece \"] ,]
          format {"%s"} [join [lmap number $numbers {format %.2f [expr {$number + $shift}]}] ,]
        }
      }] ""]
      incr shifted
    }
  }
  lappend out $line
}

if {!$shifted} {
  puts stderr "no clk arc found in $in_file"
  exit 1
}
set handle [open $out_file w]
puts $handle [join $out \n]
close $handle
