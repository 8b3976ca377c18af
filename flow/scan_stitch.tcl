# Scan chain stitching by location, sourced after global placement

# SCAN_CHAINS is the number of chains, SCAN_IN and SCAN_OUT the bus names of
# their ports, and SCAN_CHAIN_LIST the chain list written for the shift
# simulation (scan_chains.txt beside the flow's results by default).
# SCAN_KEEP_OUT is read as in the swap after the floorplan.
set chain_count 16
if {[info exists ::env(SCAN_CHAINS)]} {
  set chain_count $::env(SCAN_CHAINS)
}
set scan_in_name scan_in
if {[info exists ::env(SCAN_IN)]} {
  set scan_in_name $::env(SCAN_IN)
}
set scan_out_name scan_out
if {[info exists ::env(SCAN_OUT)]} {
  set scan_out_name $::env(SCAN_OUT)
}
set chain_list_file scan_chains.txt
if {[info exists ::env(RESULTS_DIR)]} {
  set chain_list_file $::env(RESULTS_DIR)/scan_chains.txt
}
if {[info exists ::env(SCAN_CHAIN_LIST)]} {
  set chain_list_file $::env(SCAN_CHAIN_LIST)
}
set scan_keep_out {*reset_sync.stage* *_sync.stage*}
if {[info exists ::env(SCAN_KEEP_OUT)]} {
  set scan_keep_out $::env(SCAN_KEEP_OUT)
}

set db [ord::get_db]
set block [ord::get_db_block]

# Follows a flop's clock back through buffers, inverters and clock gates to
# the port that drives it.
proc scan_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  set key [$net getName]
  if {[info exists ::scan_domain_of($key)]} {
    return $::scan_domain_of($key)
  }
  set domain ""
  while {$net ne "NULL" && $domain eq ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set domain [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$domain ne "" || $driver eq "NULL"} {
      break
    }
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  if {$domain eq ""} {
    error "scan: no clock port found for [$inst getName]"
  }
  set ::scan_domain_of($key) $domain
  return $domain
}

# The cell that drives a net, looking through buffers and inverters
proc scan_source {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Removes the tie that drives an output port, with any buffers between them.
proc scan_untie {net} {
  set cells {}
  set cursor $net
  while {$cursor ne "NULL"} {
    set driver [$cursor getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    lappend cells $inst
    if {[string match {TIE*} $master_name]} {
      break
    }
    if {![string match {BUF*} $master_name]} {
      error "scan: [$net getName] is driven by [$inst getName] ($master_name), not by a tie"
    }
    set cursor [[$inst findITerm A] getNet]
  }

  foreach inst $cells {
    set output [[$inst getFirstOutput] getNet]
    if {$output ne $net && [$output getITermCount] + [$output getBTermCount] > 1} {
      break
    }
    odb::dbInst_destroy $inst
    if {$output ne $net} {
      odb::dbNet_destroy $output
    }
  }
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders items {x y flop} along bands across y, alternating the direction
# in x from band to band, northward or southward.
proc scan_sweep {items northward} {
  if {[llength $items] == 0} {
    return {}
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]

  # The band height that minimizes the length of a sweep over n evenly spread
  # flops in a w by h box is about sqrt(3wh/n).
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1}]
  set band [expr {max(1.0, sqrt(3.0 * $width * ($high - $low + 1) / [llength $items]))}]

  set keyed {}
  foreach item $items {
    lassign $item x y flop
    if {$northward} {
      set row [expr {int(($y - $low) / $band)}]
    } else {
      set row [expr {int(($high - $y) / $band)}]
    }
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap entry $keyed {lindex $entry 2}]
}

# Cuts flops into upright stripes of equal count and orders each stripe into
# a chain. A chain runs away from the ports through the west half of its
# stripe and back through the east half, so both of its ends face the ports.
proc scan_stripes {flops stripes ports_high} {
  set items [lsort -integer -index 0 [lmap flop $flops {list [lindex $flop 1] [lindex $flop 2] $flop}]]
  set total [llength $items]
  set orders {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set part [lrange $items [expr {$stripe * $total / $stripes}] [expr {($stripe + 1) * $total / $stripes - 1}]]
    set middle [expr {[llength $part] / 2}]
    lappend orders [concat \
      [scan_sweep [lrange $part 0 [expr {$middle - 1}]] [expr {!$ports_high}]] \
      [scan_sweep [lrange $part $middle end] $ports_high]]
  }
  return $orders
}

# Manhattan length from flop to flop along an order
proc scan_span {order} {
  set span 0
  set previous [lindex $order 0]
  foreach flop $order {
    set span [expr {$span + abs([lindex $flop 1] - [lindex $previous 1]) + abs([lindex $flop 2] - [lindex $previous 2])}]
    set previous $flop
  }
  return $span
}

proc scan_distance {flop x y} {
  return [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
}

# scan flops by clock domain
set kept_total 0
set domains {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match {DFF*} $master_name]} {
    set keep 0
    foreach pattern $scan_keep_out {
      if {[string match $pattern $name]} {
        set keep 1
      }
    }
    if {!$keep} {
      error "scan: functional flop $name ($master_name) is not a scan flop"
    }
    incr kept_total
    continue
  }
  if {![string match {SDF*} $master_name]} {
    continue
  }
  foreach pattern $scan_keep_out {
    if {[string match $pattern $name]} {
      error "scan: synchronizer flop $name is a scan flop"
    }
  }
  set domain [scan_domain $inst]
  if {![info exists domain_flops($domain)]} {
    lappend domains $domain
    set domain_flops($domain) {}
  }
  lappend domain_flops($domain) [list $inst {*}[scan_center $inst]]
}

# A scan flop that samples a flop of the other clock directly is a
# synchronizer stage that the keep-out patterns missed.
foreach domain $domains {
  foreach item $domain_flops($domain) {
    set inst [lindex $item 0]
    set source [scan_source [[$inst findITerm D] getNet]]
    if {$source eq "" || ![regexp {^(DFF|SDF)} [[$source getMaster] getName]]} {
      continue
    }
    if {[scan_domain $source] ne $domain} {
      error "scan: [$inst getName] samples [$source getName] of another clock and is not kept out"
    }
  }
}

# chains per domain, each added where the longest chain is
if {[llength $domains] > $chain_count} {
  error "scan: [llength $domains] clock domains for $chain_count chains"
}
foreach domain $domains {
  set chains_of($domain) 1
}
for {set count [llength $domains]} {$count < $chain_count} {incr count} {
  set longest ""
  foreach domain $domains {
    set length [expr {([llength $domain_flops($domain)] + $chains_of($domain) - 1) / $chains_of($domain)}]
    if {$longest eq "" || $length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  incr chains_of($longest)
}

# scan ports, and the mean height of those placed
set port_y 0
set placed_count 0
for {set index 0} {$index < $chain_count} {incr index} {
  foreach name [list $scan_in_name $scan_out_name] {
    set bterm [$block findBTerm "$name\[$index\]"]
    if {$bterm eq "NULL"} {
      error "scan: no port $name\[$index\]"
    }
    set port_pin($name,$index) [lrange [$bterm getFirstPinLocation] 1 2]
    if {[lindex [$bterm getFirstPinLocation] 0]} {
      set port_y [expr {$port_y + [lindex $port_pin($name,$index) 1]}]
      incr placed_count
    }
  }
}
set die [$block getDieArea]
if {$placed_count > 0} {
  set port_y [expr {$port_y / $placed_count}]
} else {
  set port_y [$die yMax]
}

# Stripes stand upright, since the scan ports are on the north edge, and
# each chain turns back at the end away from them.
set ports_high [expr {2 * $port_y > [$die yMin] + [$die yMax]}]
set chains {}
foreach domain $domains {
  foreach order [scan_stripes $domain_flops($domain) $chains_of($domain) $ports_high] {
    lappend chains [list $domain $order]
  }
}

# Domains take consecutive port indices in the order of their clock names
# (clk chains first, then pclk), so that the shift constraints can name each
# domain's ports. Within a domain, each chain takes the free pair of ports
# nearest its ends, nearest first.
set first_index 0
foreach domain [lsort $domains] {
  set first_of($domain) $first_index
  incr first_index $chains_of($domain)
}
set pairs {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  lassign [lindex $chains $chain] domain order
  for {set index $first_of($domain)} {$index < $first_of($domain) + $chains_of($domain)} {incr index} {
    set distance [expr {[scan_distance [lindex $order 0] {*}$port_pin($scan_in_name,$index)] \
      + [scan_distance [lindex $order end] {*}$port_pin($scan_out_name,$index)]}]
    lappend pairs [list $distance $chain $index]
  }
}
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair distance chain index
  if {![info exists port_of($chain)] && ![info exists chain_at($index)]} {
    set port_of($chain) $index
    set chain_at($index) $chain
  }
}

set buffer_cell BUFx2_ASAP7_75t_R
if {[info exists ::env(MIN_BUF_CELL_AND_PORTS)]} {
  set buffer_cell [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]
}
set buffer_master [$db findMaster $buffer_cell]
set core [$block getCoreArea]

# stitch
set micron [expr {double([$block getDbUnitsPerMicron])}]
file mkdir [file dirname $chain_list_file]
set chain_list [open $chain_list_file w]
puts $chain_list "# chain position instance clock parity"
puts $chain_list "# Chain i runs from $scan_in_name\[i\] to $scan_out_name\[i\], and position 0 takes $scan_in_name."
puts $chain_list "# Parity is the count of inversions from $scan_in_name to the flop's output, modulo 2,"
puts $chain_list "# so the last flop's parity is that of $scan_out_name."

for {set index 0} {$index < $chain_count} {incr index} {
  lassign [lindex $chains $chain_at($index)] domain order

  set scan_in_port [$block findBTerm "$scan_in_name\[$index\]"]
  set net [$scan_in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$scan_in_name\[$index\]"]
    $scan_in_port connect $net
  }
  if {[$net getITermCount] > 0} {
    error "scan: $scan_in_name\[$index\] already has loads"
  }

  # input buffer by the port
  set in_buffer [odb::dbInst_create $block $buffer_master "${scan_in_name}${index}_buffer"]
  [$in_buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "${scan_in_name}${index}_buffered"]
  [$in_buffer findITerm Y] connect $net
  lassign [$scan_in_port getFirstPinLocation] placed x y
  if {!$placed} {
    lassign [scan_center [lindex $order 0 0]] x y
  }
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $in_buffer setLocation $x $y
  $in_buffer setPlacementStatus PLACED

  set position 0
  foreach flop $order {
    set inst [lindex $flop 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
    puts $chain_list "$index $position [$inst getName] $domain [expr {($position + 1) % 2}]"
    incr position
  }

  # output buffer by the port
  set scan_out_port [$block findBTerm "$scan_out_name\[$index\]"]
  set out_net [$scan_out_port getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "$scan_out_name\[$index\]"]
    $scan_out_port connect $out_net
  }
  scan_untie $out_net
  set buffer [odb::dbInst_create $block $buffer_master "${scan_out_name}${index}_buffer"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net

  lassign [$scan_out_port getFirstPinLocation] placed x y
  if {!$placed} {
    lassign [scan_center [lindex $order end 0]] x y
  }
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set leads [expr {[scan_distance [lindex $order 0] {*}$port_pin($scan_in_name,$index)] \
    + [scan_distance [lindex $order end] {*}$port_pin($scan_out_name,$index)]}]
  lappend chain_lengths($domain) [llength $order]
  puts [format "scan: chain %d on %s, %d flops, %.0f um between flops and %.0f um to the ports" \
    $index $domain [llength $order] [expr {[scan_span $order] / $micron}] [expr {$leads / $micron}]]
}
close $chain_list

# report
foreach domain $domains {
  set low [tcl::mathfunc::min {*}$chain_lengths($domain)]
  set high [tcl::mathfunc::max {*}$chain_lengths($domain)]
  puts "scan: $domain has [llength $domain_flops($domain)] flops in $chains_of($domain) chains of $low to $high"
}
puts "scan: $kept_total flops kept out of the chains"
puts "scan: chain list in $chain_list_file"

# supplies of the new buffers
global_connect
