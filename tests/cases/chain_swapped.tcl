#!/usr/bin/env tclsh
# Chains 0 and 15 trade their port pairs, so the pclk chain takes a clk
# chain's ports: tclsh chain_swapped.tcl IN OUT

lassign $argv in_file out_file
set handle [open $in_file]
set lines [split [string trimright [read $handle] \n] \n]
close $handle

set handle [open $out_file w]
foreach line $lines {
  set fields [regexp -all -inline {\S+} $line]
  if {[string index $line 0] ne "#"} {
    switch -- [lindex $fields 0] {
      0 {set line [join [lreplace $fields 0 0 15]]}
      15 {set line [join [lreplace $fields 0 0 0]]}
    }
  }
  puts $handle $line
}
close $handle
