#!/usr/bin/env tclsh
# One grid bank's clock pin moved from its own buffer to the root buffer's output: tclsh sram_clock_on_root.tcl IN OUT [BANK]

lassign $argv in_file out_file bank
if {$bank eq ""} {
  set bank u_lane_2.u_bank_2.u_ram
}
set handle [open $in_file]
set text [read $handle]
close $handle

if {![regexp {clkbuf_0_clk\s*\([^;]*\.Y\(([^)\s]+)\)} $text -> root_net]} {
  puts stderr "no root buffer clkbuf_0_clk in $in_file"
  exit 1
}
if {![regexp -indices "fakeram_256x64\\s+\\\\[string map {. \\.} $bank]\\s*\\(" $text instance]} {
  puts stderr "no $bank in $in_file"
  exit 1
}
if {![regexp -indices -start [lindex $instance 1] {\.clk\(([^)]*)\)} $text pin net]} {
  puts stderr "no clk connection on $bank"
  exit 1
}
set text [string replace $text {*}$net $root_net]

set handle [open $out_file w]
puts -nonewline $handle $text
close $handle
