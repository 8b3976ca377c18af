#!/usr/bin/env tclsh
# The first SRAM's clock pin taken off its leaf and hung on the clk port: tclsh sram_clock_at_root.tcl IN OUT

lassign $argv in_file out_file
set handle [open $in_file]
set text [read $handle]
close $handle

if {![regexp -indices {fakeram_256x64\s+\S+\s*\(} $text instance]} {
  puts stderr "no fakeram_256x64 instance in $in_file"
  exit 1
}
if {![regexp -indices -start [lindex $instance 1] {\.clk\(([^)]*)\)} $text pin net]} {
  puts stderr "no clk connection on the first fakeram_256x64"
  exit 1
}
set text [string replace $text {*}$net clk]

set handle [open $out_file w]
puts -nonewline $handle $text
close $handle
