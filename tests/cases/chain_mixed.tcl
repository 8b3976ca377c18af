#!/usr/bin/env tclsh
# The first pclk flop of a chain list moved into a clk chain: tclsh chain_mixed.tcl IN OUT

lassign $argv in_file out_file
set handle [open $in_file]
set lines [split [string trimright [read $handle] \n] \n]
close $handle

foreach line $lines {
  if {[string index $line 0] eq "#"} {
    continue
  }
  lassign [regexp -all -inline {\S+} $line] chain position name clock
  if {$clock eq "pclk" && ![info exists moved]} {
    set moved $name
  }
  if {$clock eq "clk" && ![info exists target]} {
    set target $chain
  }
}

set handle [open $out_file w]
foreach line $lines {
  set fields [regexp -all -inline {\S+} $line]
  if {[string index $line 0] ne "#" && [lindex $fields 2] eq $moved} {
    set line [join [lreplace $fields 0 0 $target]]
  }
  puts $handle $line
}
close $handle
