#!/usr/bin/env tclsh
# SLVT share of the standard cells in a netlist or DEF: tclsh scripts/vt_share.tcl FILE

set limit_pct 32.0

if {[llength $argv] != 1 || ![file readable [lindex $argv 0]]} {
  puts "FAIL vt_share             no readable netlist or DEF given"
  exit 2
}
set path [lindex $argv 0]

# Fill, decap and taps carry no logic, so they are counted apart.
set physical {^(TAPCELL|FILLER|DECAP)}
set count [dict create RVT 0 LVT 0 SLVT 0]
set excluded 0

set handle [open $path]
set is_def [string match *.def $path]
set in_components [expr {!$is_def}]
while {[gets $handle line] >= 0} {
  if {$is_def} {
    if {[string match "COMPONENTS *" $line]} {
      set in_components 1
      continue
    }
    if {[string match "END COMPONENTS*" $line]} {
      break
    }
    if {!$in_components || ![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
      continue
    }
  } elseif {![regexp {^\s*(\S+_ASAP7_75t_\S+)\s+\S} $line -> master]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $master -> flavour]} {
    continue
  }
  if {[regexp $physical $master]} {
    incr excluded
    continue
  }
  switch $flavour {
    R {dict incr count RVT}
    L {dict incr count LVT}
    SL {dict incr count SLVT}
    SRAM {dict incr count SRAM}
  }
}
close $handle

set total [tcl::mathop::+ {*}[dict values $count]]
if {$total == 0} {
  puts "FAIL vt_share             no ASAP7 cells found in [file tail $path]"
  exit 2
}

set share [expr {100.0 * [dict get $count SLVT] / $total}]
foreach flavour [dict keys $count] {
  set number [dict get $count $flavour]
  puts [format "     %-22s %7d cells, %5.1f %%" $flavour $number [expr {100.0 * $number / $total}]]
}
puts [format "     %-22s %7d cells, not counted" "tap, fill, decap" $excluded]
set ok [expr {$share <= $limit_pct}]
puts [format "%-4s %-22s %.1f %% of %d cells (limit %.0f %%)" \
  [expr {$ok ? "PASS" : "FAIL"}] slvt_share $share $total $limit_pct]
exit [expr {!$ok}]
