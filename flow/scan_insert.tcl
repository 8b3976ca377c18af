# Scan flop swap, sourced after the floorplan

# SCAN_ENABLE names the scan enable port. SCAN_KEEP_OUT lists the instance
# patterns of the flops that stay out of the chains: the reset synchronizers
# first, then every other synchronizer.
set scan_enable_name scan_en
if {[info exists ::env(SCAN_ENABLE)]} {
  set scan_enable_name $::env(SCAN_ENABLE)
}
set scan_keep_out {*reset_sync.stage* *_sync.stage*}
if {[info exists ::env(SCAN_KEEP_OUT)]} {
  set scan_keep_out $::env(SCAN_KEEP_OUT)
}

set db [ord::get_db]
set block [ord::get_db_block]

# scan enable net
set scan_enable_port [$block findBTerm $scan_enable_name]
if {$scan_enable_port eq "NULL"} {
  error "scan: no port $scan_enable_name"
}
set scan_enable_net [$scan_enable_port getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block $scan_enable_name]
  $scan_enable_port connect $scan_enable_net
}

# flops and their scan twins
set flops {}
foreach inst [$block getInsts] {
  if {[string match {DFF*} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

foreach pattern $scan_keep_out {
  set kept_count($pattern) 0
}
set swapped 0
set unswappable {}

foreach inst $flops {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]

  set keep_pattern ""
  foreach pattern $scan_keep_out {
    if {[string match $pattern $name]} {
      set keep_pattern $pattern
      break
    }
  }
  if {$keep_pattern ne ""} {
    incr kept_count($keep_pattern)
    continue
  }

  # DFFHQNxN becomes SDFHxN (DFFLQN likewise SDFL), both with QN only
  set scan_master [$db findMaster [regsub {^DFF([HL])QN} $master_name {SDF\1}]]
  if {![regexp {^DFF[HL]QN} $master_name] || $scan_master eq "NULL"} {
    lappend unswappable "$name ($master_name)"
    continue
  }

  # The scan twin has two more pins, which swapMaster refuses, so the flop is
  # rebuilt under its own name with the same nets, place and orientation.
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set origin [$inst getOrigin]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set keep [$inst isDoNotTouch]
  set group [$inst getGroup]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  $scan_inst setOrient $orient
  $scan_inst setOrigin {*}$origin
  $scan_inst setPlacementStatus $status
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  $scan_inst setDoNotTouch $keep

  # Each SI hangs on its own QN until the chains are stitched. A shared tie
  # net of thousands of pins would pull the flops together in placement.
  set output_net [[$scan_inst findITerm QN] getNet]
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block "scan_qn_$swapped"]
    [$scan_inst findITerm QN] connect $output_net
  }
  [$scan_inst findITerm SI] connect $output_net
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr swapped
}

# report
set kept_total 0
puts "scan: [llength $flops] flops, $swapped swapped to scan flops"
foreach pattern $scan_keep_out {
  puts "scan: $kept_count($pattern) kept out as $pattern"
  incr kept_total $kept_count($pattern)
}
puts "scan: $kept_total kept out in all"

if {[llength $unswappable] > 0} {
  puts "scan: [llength $unswappable] flops without a scan twin:"
  foreach item [lrange $unswappable 0 19] {
    puts "scan:   $item"
  }
  error "scan: [llength $unswappable] functional flops left unswapped"
}
foreach pattern $scan_keep_out {
  if {$kept_count($pattern) == 0} {
    error "scan: keep-out pattern $pattern matches no flop"
  }
}
