# Port slacks of one timing view against the flat timing of the routed slice
#
# tclsh check_views_compare.tcl ITEM FLAT_TABLE VIEW_TABLE LIMIT
# LIMIT is a difference in ps, or "period" for 1 ps or 1% of the port's
# clock period, whichever is larger.

lassign $argv item flat_file view_file limit
if {[llength $argv] != 4} {
  puts "FAIL setup               usage: check_views_compare.tcl ITEM FLAT_TABLE VIEW_TABLE LIMIT"
  exit 2
}

proc read_table {file} {
  set rows {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {$line ne ""} {
      dict set rows [lindex [split $line \t] 0] [lrange [split $line \t] 1 end]
    }
  }
  close $channel
  return $rows
}

foreach file [list $flat_file $view_file] {
  if {![file readable $file]} {
    puts [format "%-4s %-22s %s" FAIL $item "no table $file"]
    exit 2
  }
}
set flat [read_table $flat_file]
set view [read_table $view_file]

set failed 0
set compared 0
set untimed 0
set over_1ps 0
set worst {setup {} hold {}}

proc report {word text} {
  puts [format "%-4s %-22s %s" $word $::item $text]
}

foreach port [lsort -dictionary -unique [concat [dict keys $flat] [dict keys $view]]] {
  if {![dict exists $flat $port] || ![dict exists $view $port]} {
    set missing [expr {[dict exists $flat $port] ? "the view" : "the routed slice"}]
    report FAIL "$port: no such port in $missing"
    incr failed
    continue
  }
  lassign [dict get $flat $port] direction flat_setup flat_hold flat_period bound
  lassign [dict get $view $port] - view_setup view_hold view_period
  if {$bound eq "clock"} {
    report SKIP "$port: clock port, the reference of the other ports' arcs"
    continue
  }
  if {$bound eq "max_delay" && $limit eq "period"} {
    # A Liberty check arc holds the clock latency inside the slice, which a
    # set_max_delay -ignore_clock_latency at the port cannot take out again.
    report SKIP [format "%s: bounded by set_max_delay without clock latency, setup %s ps flat and %s ps in the view" \
      $port $flat_setup $view_setup]
    continue
  }
  set period [expr {$view_period ne "-" ? $view_period : $flat_period}]
  if {$limit eq "period"} {
    set allowed [expr {$period eq "-" ? 1.0 : max(1.0, 0.01 * $period)}]
  } else {
    set allowed $limit
  }
  if {"$flat_setup$flat_hold$view_setup$view_hold" ne "----"} {
    incr compared
  } else {
    incr untimed
  }
  foreach check {setup hold} flat_slack [list $flat_setup $flat_hold] view_slack [list $view_setup $view_hold] {
    if {$flat_slack eq "-" && $view_slack eq "-"} {
      continue
    }
    if {$flat_slack eq "-" || $view_slack eq "-"} {
      report FAIL "$port: $check slack $flat_slack ps flat and $view_slack ps in the view, one side has no path"
      incr failed
      continue
    }
    set difference [expr {$view_slack - $flat_slack}]
    if {![llength [dict get $worst $check]] || abs($difference) > abs([lindex [dict get $worst $check] 0])} {
      dict set worst $check [list $difference $port]
    }
    set text [format "%s: %s %+.2f ps (flat %.2f, view %.2f, limit %.2f)" \
      $port $check $difference $flat_slack $view_slack $allowed]
    if {abs($difference) > $allowed} {
      report FAIL $text
      incr failed
    } elseif {abs($difference) > 1.0} {
      report INFO $text
      incr over_1ps
    }
  }
}

foreach check {setup hold} {
  if {![llength [dict get $worst $check]]} {
    dict set worst $check {0 -}
  }
}
lassign [dict get $worst setup] setup_difference setup_port
lassign [dict get $worst hold] hold_difference hold_port
set summary [format "%d ports timed and %d without a path on either side, worst setup difference %+.3f ps (%s),\
  worst hold difference %+.3f ps (%s), %d differences over 1 ps within the limit" \
  $compared $untimed $setup_difference $setup_port $hold_difference $hold_port $over_1ps]
report [expr {$failed ? "FAIL" : "PASS"}] $summary
exit [expr {$failed ? 1 : 0}]
