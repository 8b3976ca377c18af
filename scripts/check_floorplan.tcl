# Floorplan, pin, layer and scan-chain targets of a placed slice, four lanes or two

foreach name {DEF FLOW_CONFIG SCAN_CHAINS} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL setup               $name is not set or names no file"
    puts "floorplan: 0 passed, 1 failed"
    exit 2
  }
}

set platform $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(LEF_FILES)]} {
  set lef_files $::env(LEF_FILES)
} else {
  set lef_files [concat $platform/lef/asap7_tech_1x_201209.lef \
    [glob $platform/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef] \
    $platform/lef/fakeram_256x64.lef]
}
if {[info exists ::env(LIB_FILES)]} {
  set lib_files $::env(LIB_FILES)
} else {
  set lib_files [concat [glob $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_SS_*.lib*] \
    $platform/lib/NLDM/fakeram_256x64.lib]
}

set passed 0
set failed 0
proc result {ok item figure} {
  if {$ok} {
    incr ::passed
    set word PASS
  } else {
    incr ::failed
    set word FAIL
  }
  puts [format "%-4s %-22s %s" $word $item $figure]
}

# Design
suppress_message STA 1212
suppress_message ORD 2056
foreach lef $lef_files {
  read_lef $lef
}
foreach lib $lib_files {
  read_liberty $lib
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# Outline
set aspect_target 1.5
set width [expr {$die_x1 - $die_x0}]
set height [expr {$die_y1 - $die_y0}]
set aspect [expr {$width / $height}]
result [expr {abs($aspect - $aspect_target) <= 0.01 * $aspect_target}] outline \
  [format "%.2f x %.2f um, width/height %.3f (3:2 east-west)" $width $height $aspect]

# Utilization
# Before RTL freeze the outline is an estimate, so 62 % is held within 5
# points. Once the outline is frozen, UTIL_TOLERANCE can tighten that.
set util_target 62.0
set util_tolerance [expr {[info exists ::env(UTIL_TOLERANCE)] ? $::env(UTIL_TOLERANCE) : 5.0}]
set cell_area 0.0
set macro_area 0.0
set unplaced 0
set macros {}
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq "fakeram_256x64"} {
      lappend macros $inst
    } else {
      lappend others [$inst getName]
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set util [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result [expr {abs($util - $util_target) <= $util_tolerance}] utilization \
  [format "%.1f %% (cells %.0f um2, macros %.0f um2, core %.0f um2, target %.0f +/- %.1f)" \
    $util $cell_area $macro_area $core_area $util_target $util_tolerance]
result [expr {$unplaced == 0}] placed "$unplaced instances unplaced"

# Macros
result [expr {[llength $macros] == 17 && [llength $others] == 0}] macro_count \
  "[llength $macros] fakeram_256x64, other macros: [expr {[llength $others] ? $others : {none}}]"

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlap_y {a b} {
  return [expr {[lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

# nearest macro on one side that shares rows with this one, and the gap to it
proc neighbour {inst side} {
  set box [box_of $inst]
  set best ""
  set best_gap 1e9
  foreach other $::macros {
    if {$other eq $inst} {
      continue
    }
    set obox [box_of $other]
    if {![overlap_y $box $obox]} {
      continue
    }
    if {$side eq "east"} {
      set gap [expr {[lindex $obox 0] - [lindex $box 2]}]
    } else {
      set gap [expr {[lindex $box 0] - [lindex $obox 2]}]
    }
    if {$gap >= 0 && $gap < $best_gap} {
      set best $other
      set best_gap $gap
    }
  }
  return [list $best $best_gap]
}

proc pin_side {inst} {
  switch [$inst getOrient] {
    R0 {return west}
    MY {return east}
    default {return none}
  }
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

set table_pattern [expr {[info exists ::env(TABLE_PATTERN)] ? $::env(TABLE_PATTERN) : "u_kernel*u_table*"}]
set channel_min 14.0
set table ""
set banks {}
foreach inst $macros {
  if {[string match $table_pattern [plain_name $inst]]} {
    set table $inst
  } else {
    lappend banks $inst
  }
}

set edge_tolerance 0.3
proc edge_of {inst} {
  set box [box_of $inst]
  if {abs([lindex $box 3] - $::core_y1) <= $::edge_tolerance} {
    return north
  }
  if {abs([lindex $box 1] - $::core_y0) <= $::edge_tolerance} {
    return south
  }
  return none
}

proc inside_core {inst} {
  lassign [box_of $inst] x0 y0 x1 y1
  return [expr {$x0 >= $::core_x0 && $y0 >= $::core_y0 && $x1 <= $::core_x1 && $y1 <= $::core_y1}]
}

set bank_x0 1e9
foreach inst $banks {
  set bank_x0 [expr {min($bank_x0, [lindex [box_of $inst] 0])}]
}

# Lanes and their stripes
# A bank's stripe follows from its name. Lane j holds slots jS to jS + S - 1,
# S = 4 / lanes, and its bank b belongs to slot jS + b div 4, each slot's
# four banks making one stripe counted from the west. The two-lane slice has
# no west column in the bank rows, and its APB pins stand over stripe 0's
# channel instead of the west column.
set stripe_of_bank [dict create]
set bank_of [dict create]
foreach inst $banks {
  if {[regexp {^u_lane_([0-9]+)\..*u_bank_([0-9]+)\.} [plain_name $inst] -> lane bank]} {
    set lanes($lane) 1
    dict set bank_of $inst [list $lane $bank]
  }
}
set lane_count [array size lanes]
set slots_per_lane [expr {$lane_count > 0 ? 4 / $lane_count : 1}]
foreach inst $banks {
  if {[dict exists $bank_of $inst]} {
    lassign [dict get $bank_of $inst] lane bank
    dict set stripe_of_bank $inst [expr {$lane * $slots_per_lane + $bank / 4}]
  }
}
set two_lanes [expr {$lane_count == 2}]

# The table stands flush west in the central band between the bank rows,
# its pins facing east into the band.
set band_y0 $core_y0
set band_y1 $core_y1
foreach inst $banks {
  lassign [box_of $inst] x0 y0 x1 y1
  if {[edge_of $inst] eq "south"} {
    set band_y0 [expr {max($band_y0, $y1)}]
  } elseif {[edge_of $inst] eq "north"} {
    set band_y1 [expr {min($band_y1, $y0)}]
  }
}
if {$table eq ""} {
  result 0 kernel_table "no macro matches $table_pattern"
} else {
  lassign [box_of $table] x0 y0 x1 y1
  lassign [neighbour $table east] facing gap
  set west_flush [expr {abs($x0 - $core_x0) <= $edge_tolerance}]
  set in_band [expr {$y0 >= $band_y0 - $edge_tolerance && $y1 <= $band_y1 + $edge_tolerance}]
  set top_level [expr {abs($y1 - $band_y1) <= $edge_tolerance}]
  set ok [expr {[inside_core $table] && $west_flush && $in_band && $top_level
                && [$table getOrient] eq "MY" && ($two_lanes || $x1 <= $bank_x0) && $gap >= $channel_min}]
  set facing_text [expr {$facing eq "" ? "open band" : [format "a %.2f um channel" $gap]}]
  result $ok kernel_table [format "%s: west edge at %.2f um, band %.2f to %.2f um, y %.2f to %.2f um, %s, pins face %s" \
    [plain_name $table] $x0 $band_y0 $band_y1 $y0 $y1 [$table getOrient] $facing_text]
}

foreach inst $banks {
  set side [pin_side $inst]
  set edge [edge_of $inst]
  set figure "[plain_name $inst]: $edge, [$inst getOrient]"
  set ok [expr {[inside_core $inst] && $edge ne "none" && $side ne "none"}]
  if {$side eq "none"} {
    append figure ", pins on neither side edge"
  }
  if {$side ne "none"} {
    lassign [neighbour $inst $side] partner gap
    if {$partner eq ""} {
      set ok 0
      append figure ", pins face no bank"
    } else {
      set facing_back [expr {[pin_side $partner] ne $side && [pin_side $partner] ne "none"}]
      set ok [expr {$ok && $facing_back && $partner ne $table && $gap >= $channel_min
                    && [edge_of $partner] eq $edge}]
      append figure [format ", pins face %s (%s) across %.2f um" \
        [plain_name $partner] [$partner getOrient] $gap]
    }
  }
  result $ok grid_bank $figure
}

# Each stripe holds the four banks of its slot, banks b mod 4 = 0 and 1 in
# the north row, the even bank west of the channel. Stripes follow each other
# from the west, back to back about 1 um apart.
set back_gap_min 0.5
set back_gap_max 2.0
set stripe_count [expr {$lane_count * $slots_per_lane}]
for {set stripe 0} {$stripe < $stripe_count} {incr stripe} {
  set members {}
  dict for {inst index} $stripe_of_bank {
    if {$index == $stripe} {
      lappend members $inst
    }
  }
  set ok [expr {[llength $members] == 4}]
  set west 1e9
  set east -1e9
  set faults {}
  foreach inst $members {
    lassign [dict get $bank_of $inst] lane bank
    lassign [box_of $inst] x0 y0 x1 y1
    set west [expr {min($west, $x0)}]
    set east [expr {max($east, $x1)}]
    set edge [expr {$bank % 4 < 2 ? "north" : "south"}]
    set orient [expr {$bank % 2 == 0 ? "MY" : "R0"}]
    if {[edge_of $inst] ne $edge || [$inst getOrient] ne $orient} {
      lappend faults "bank $bank [edge_of $inst] [$inst getOrient]"
    }
  }
  foreach inst $members {
    lassign [dict get $bank_of $inst] lane bank
    lassign [box_of $inst] x0 y0 x1 y1
    if {($bank % 2 == 0 && $x0 > $west + $edge_tolerance) || ($bank % 2 == 1 && $x1 < $east - $edge_tolerance)} {
      lappend faults "bank $bank off the stripe's side"
    }
  }
  set stripe_west($stripe) $west
  set stripe_east($stripe) $east
  set figure [format "stripe %d: %d banks, x %.2f to %.2f um" $stripe [llength $members] $west $east]
  if {$stripe > 0} {
    set gap [expr {$west - $stripe_east([expr {$stripe - 1}])}]
    if {$gap < $back_gap_min || $gap > $back_gap_max} {
      lappend faults [format "%.2f um from stripe %d" $gap [expr {$stripe - 1}]]
    }
    append figure [format ", %.2f um east of stripe %d" $gap [expr {$stripe - 1}]]
  }
  if {[llength $faults]} {
    set ok 0
    append figure ", [join $faults {; }]"
  }
  result $ok stripe $figure
}

# West column in the bank rows: none at two lanes, tapped rows at four
if {$stripe_count > 0} {
  set column [expr {$stripe_west(0) - $core_x0}]
  if {$two_lanes} {
    result [expr {$column <= $edge_tolerance}] west_column [format "%.2f um west of stripe 0 (target none)" $column]
  } else {
    result [expr {$column >= $channel_min}] west_column [format "%.2f um west of stripe 0 (target 14 or more)" $column]
  }
}

# Keep-outs beside macros
set row_min 14.0
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend hard_blockages [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    lassign [box_of $inst] x0 y0 x1 y1
    lappend hard_blockages [list [expr {$x0 - [um [$halo xMin]]}] [expr {$y0 - [um [$halo yMin]]}] \
      [expr {$x1 + [um [$halo xMax]]}] [expr {$y1 + [um [$halo yMax]]}]]
  }
}

# free stretches of a row inside [x0, x1], with blockages taken out
proc free_segments {row_box x0 x1} {
  set segments [list [list [expr {max($x0, [lindex $row_box 0])}] [expr {min($x1, [lindex $row_box 2])}]]]
  foreach blocked $::hard_blockages {
    if {![overlap_y $row_box $blocked]} {
      continue
    }
    set next {}
    foreach segment $segments {
      lassign $segment a b
      if {[lindex $blocked 0] > $a} {
        lappend next [list $a [expr {min($b, [lindex $blocked 0])}]]
      }
      if {[lindex $blocked 2] < $b} {
        lappend next [list [expr {max($a, [lindex $blocked 2])}] $b]
      }
    }
    set segments $next
  }
  return [lmap segment $segments {
    expr {[lindex $segment 1] - [lindex $segment 0] > 0.001 ? $segment : [continue]}
  }]
}

set rows {}
set site_width 0.0
foreach row [$block getRows] {
  set site_width [um [[$row getSite] getWidth]]
  set box [$row getBBox]
  lappend rows [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

foreach inst $macros {
  set box [box_of $inst]
  set figures {}
  set ok 1
  foreach side {west east} {
    lassign [neighbour $inst $side] other gap
    if {$side eq "west"} {
      set x1 [lindex $box 0]
      set x0 [expr {$other eq "" ? $core_x0 : $x1 - $gap}]
    } else {
      set x0 [lindex $box 2]
      set x1 [expr {$other eq "" ? $core_x1 : $x0 + $gap}]
    }
    set narrowest ""
    foreach row $rows {
      if {![overlap_y $box $row]} {
        continue
      }
      foreach segment [free_segments $row $x0 $x1] {
        set length [expr {[lindex $segment 1] - [lindex $segment 0]}]
        if {$narrowest eq "" || $length < $narrowest} {
          set narrowest $length
        }
      }
    }
    if {$narrowest eq ""} {
      lappend figures "$side blocked"
    } else {
      lappend figures [format "%s rows %.2f um" $side $narrowest]
      # A 14 um channel holds 13.99 um of whole sites, so one site is allowed.
      if {$narrowest < $row_min - $site_width} {
        set ok 0
      }
    }
  }
  result $ok keepout "[plain_name $inst]: [join $figures {, }]"
}

# Pins
set top_layer M7
set mid_x [expr {($die_x0 + $die_x1) / 2.0}]
set pin_tolerance 0.1
set max_level [[$tech findLayer $top_layer] getRoutingLevel]

set channels {}
foreach inst $banks {
  if {[edge_of $inst] eq "north" && [$inst getOrient] eq "MY"} {
    lassign [neighbour $inst east] partner gap
    if {$partner ne "" && [edge_of $partner] eq "north" && [$partner getOrient] eq "R0"} {
      lappend channels [list [lindex [box_of $inst] 2] [lindex [box_of $partner] 0]]
    }
  }
}

proc over_channel {x channel} {
  return [expr {$x > [lindex $channel 0] && $x < [lindex $channel 1]}]
}

# the channel nearest the middle of the north edge takes the clock
set channels [lsort -real -index 0 $channels]
set centre_channel ""
foreach channel $channels {
  set distance [expr {abs(([lindex $channel 0] + [lindex $channel 1]) / 2.0 - $mid_x)}]
  if {$centre_channel eq "" || $distance < $centre_distance} {
    set centre_channel $channel
    set centre_distance $distance
  }
}
set first_channel [lindex $channels 0]

set groups [list \
  s_axis   {s_axis_*}                  west \
  m_drain  {m_drain_*}                 east \
  apb      {apb_* pclk presetn}        [expr {$two_lanes ? "north_first_channel" : "north_west"}] \
  scan     {scan_*}                    north_east \
  clock    {clk rst_n}                 north_centre_channel]
set stream_pins {}
foreach {group patterns rule} $groups {
  set count($group) 0
  set misplaced($group) {}
}
set unassigned {}
set high_pins {}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set plain [string map {\\ ""} $name]
  set group ""
  foreach {candidate patterns rule} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $plain]} {
        set group $candidate
        set group_rule $rule
      }
    }
  }
  if {$group eq ""} {
    lappend unassigned $plain
    continue
  }
  incr count($group)
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] == 0} {
    lappend misplaced($group) "$plain (unplaced)"
    continue
  }
  set box [lindex $boxes 0]
  foreach box_item $boxes {
    if {[[$box_item getTechLayer] getRoutingLevel] > $max_level} {
      lappend high_pins "$plain on [[$box_item getTechLayer] getName]"
    }
  }
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  set x [expr {($x0 + $x1) / 2.0}]
  set west [expr {$x0 <= $die_x0 + $pin_tolerance}]
  set east [expr {$x1 >= $die_x1 - $pin_tolerance}]
  set north [expr {$y1 >= $die_y1 - $pin_tolerance}]
  switch $group_rule {
    west {set ok $west}
    east {set ok $east}
    north_west {set ok [expr {$north && $x < $mid_x}]}
    north_east {set ok [expr {$north && $x > $mid_x}]}
    north_first_channel {set ok [expr {$north && [llength $first_channel] && [over_channel $x $first_channel]}]}
    north_centre_channel {set ok [expr {$north && [llength $centre_channel] && [over_channel $x $centre_channel]}]}
  }
  if {$group eq "s_axis"} {
    lappend stream_pins [list $plain [expr {($y0 + $y1) / 2.0}] [[$box getTechLayer] getName]]
  }
  if {!$ok} {
    lappend misplaced($group) [format "%s at (%.2f, %.2f)" $plain $x [expr {($y0 + $y1) / 2.0}]]
  }
}

set rule_text [list \
  s_axis "west edge" \
  m_drain "east edge" \
  apb [expr {$two_lanes ? "north edge, over stripe 0's channel" : "north edge, west half"}] \
  scan "north edge, east half" \
  clock "north edge, over the channel nearest the middle"]
foreach {group patterns rule} $groups {
  set bad $misplaced($group)
  set figure "$count($group) pins on the [dict get $rule_text $group]"
  if {[llength $bad]} {
    append figure ", misplaced: [join [lrange $bad 0 4] {; }]"
    if {[llength $bad] > 5} {
      append figure " and [expr {[llength $bad] - 5}] more"
    }
  }
  result [expr {$count($group) > 0 && [llength $bad] == 0}] pins_$group $figure
}
result [expr {[llength $unassigned] == 0}] pins_other \
  "[llength $unassigned] pins without a side rule [lrange $unassigned 0 4]"

# Stream pins by height
# The table blocks M1 to M4, so a stream pin in front of it is on M6 and
# every other one on M4. At two lanes the pins span the whole band, at four
# they stay below the table.
if {$table ne "" && [llength $stream_pins]} {
  lassign [box_of $table] table_x0 table_y0 table_x1 table_y1
  set wrong {}
  set high_count 0
  foreach pin $stream_pins {
    lassign $pin name y layer
    set in_front [expr {$y >= $table_y0 && $y <= $table_y1}]
    set wanted [expr {$in_front ? "M6" : "M4"}]
    incr high_count $in_front
    if {$layer ne $wanted} {
      lappend wrong "$name on $layer"
    }
  }
  result [expr {[llength $wrong] == 0}] stream_layers \
    "$high_count pins in front of the table on M6, the rest on M4, wrong: [llength $wrong] [lrange $wrong 0 4]"

  set heights [lsort -real [lmap pin $stream_pins {lindex $pin 1}]]
  set lowest [lindex $heights 0]
  set highest [lindex $heights end]
  set span_margin 3.0
  if {$two_lanes} {
    set ok [expr {$lowest <= $band_y0 + $span_margin && $highest >= $band_y1 - $span_margin}]
    set target [format "the band %.2f to %.2f um within %.1f um" $band_y0 $band_y1 $span_margin]
  } else {
    set ok [expr {$highest < $table_y0}]
    set target [format "below the table at %.2f um" $table_y0]
  }
  result $ok stream_span [format "pins from %.2f to %.2f um (target %s)" $lowest $highest $target]
}

# Routing layers
result [expr {[llength $high_pins] == 0}] pin_layers \
  "[llength $high_pins] pins above $top_layer [lrange $high_pins 0 4]"

set setting [exec make --no-print-directory -s -f $::env(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$::env(FLOW_CONFIG) print-MAX_ROUTING_LAYER 2>@1]
regexp {MAX_ROUTING_LAYER\s*[:=]\s*(\S+)} $setting -> max_routing
result [expr {[info exists max_routing] && $max_routing eq $top_layer}] max_routing_layer \
  "[expr {[info exists max_routing] ? $max_routing : {unreadable}}] in the flow settings"

# Unit places at two lanes
# Registers are found by name. Each stripe's read holding and write
# registers stand in its channel. A per-bank register vector holds one field
# a bank, banks 0 up from the low end, so a bit's bank is its index over the
# field width. The drain's east registers stand in the east column within
# the band, lane j's registers in the band under its two stripes with the
# tail between their channels, APB and the crossing at the north end of
# stripe 0's channel, and ingress, the core reset synchronizer and the
# counters in the band east of and below the table, under stripes 0 and 1.
# The four-lane layout guided only its lanes and units by region, not the
# channels, so it is not held to these.
# The placer keeps a cell's origin inside its region, so a register's centre
# may stand up to about half a scan flop's width beyond a box's edge.
set place_tolerance 1.0
proc centre_of {inst} {
  lassign [box_of $inst] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}
proc within {value low high} {
  return [expr {$value >= $low - $::place_tolerance && $value <= $high + $::place_tolerance}]
}

set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    lappend registers [list [plain_name $inst] $inst]
  }
}

for {set stripe 0} {$stripe < $stripe_count} {incr stripe} {
  set channel_x0($stripe) -1e9
  set channel_x1($stripe) 1e9
}
dict for {inst stripe} $stripe_of_bank {
  lassign [dict get $bank_of $inst] lane bank
  lassign [box_of $inst] x0 y0 x1 y1
  if {$bank % 2 == 0} {
    set channel_x0($stripe) [expr {max($channel_x0($stripe), $x1)}]
  } else {
    set channel_x1($stripe) [expr {min($channel_x1($stripe), $x0)}]
  }
}

set bank_fields {hold_q write_valid_q write_addr_q write_data_q read_last_q}
set field_bits [dict create]
foreach entry $registers {
  if {[regexp {^u_lane_([0-9]+)\.([a-z_]+)\[([0-9]+)\]} [lindex $entry 0] -> lane field index]
      && $field in $bank_fields} {
    dict incr field_bits "$lane $field"
  }
}
set banks_per_lane [expr {4 * $slots_per_lane}]
for {set stripe 0} {$stripe < $stripe_count} {incr stripe} {
  set stripe_total($stripe) 0
  set stripe_outside($stripe) {}
}
foreach entry $registers {
  lassign $entry name inst
  if {![regexp {^u_lane_([0-9]+)\.([a-z_]+)\[([0-9]+)\]} $name -> lane field index]
      || $field ni $bank_fields} {
    continue
  }
  set width [expr {[dict get $field_bits "$lane $field"] / $banks_per_lane}]
  set stripe [expr {$lane * $slots_per_lane + $index / $width / 4}]
  if {![info exists stripe_total($stripe)]} {
    continue
  }
  incr stripe_total($stripe)
  lassign [centre_of $inst] x y
  if {![within $x $channel_x0($stripe) $channel_x1($stripe)]} {
    lappend stripe_outside($stripe) $name
  }
}

# registers matching one of the patterns, with those outside a test
proc unit_registers {patterns test} {
  set total 0
  set outside {}
  foreach entry $::registers {
    lassign $entry name inst
    set hit 0
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        set hit 1
        break
      }
    }
    if {!$hit} {
      continue
    }
    incr total
    lassign [centre_of $inst] x y
    if {![apply [list {x y} $test] $x $y]} {
      lappend outside $name
    }
  }
  return [list $total $outside]
}

set stripes_x1 -1e9
for {set stripe 0} {$stripe < $stripe_count} {incr stripe} {
  set stripes_x1 [expr {max($stripes_x1, $stripe_east($stripe))}]
}
if {$two_lanes && $table ne ""} {
  for {set stripe 0} {$stripe < $stripe_count} {incr stripe} {
    set outside $stripe_outside($stripe)
    result [expr {$stripe_total($stripe) > 0 && [llength $outside] == 0}] stripe_registers \
      [format "stripe %d: %d read holding and write registers, %d outside x %.2f to %.2f um %s" \
        $stripe $stripe_total($stripe) [llength $outside] $channel_x0($stripe) $channel_x1($stripe) \
        [lrange $outside 0 2]]
  }

  # the placer's 1 um corridor beside the last stripe counts as east column
  lassign [unit_registers {{^u_drain\.m_drain_}} \
    [format {expr {$x >= %f && [within $y %f %f]}} [expr {$stripes_x1 - 1.0}] $band_y0 $band_y1]] total outside
  result [expr {$total > 0 && [llength $outside] == 0}] drain_east \
    "$total east stream registers, [llength $outside] outside the east column's band [lrange $outside 0 2]"

  set field_pattern [join $bank_fields |]
  foreach lane [lsort -integer [array names lanes]] {
    set west_stripe [expr {$lane * $slots_per_lane}]
    set east_stripe [expr {$west_stripe + $slots_per_lane - 1}]
    lassign [unit_registers [list "^u_lane_$lane\\.(?!($field_pattern)\\\[)(?!.*\\.g_gate\\.)"] \
      [format {expr {[within $x %f %f] && [within $y %f %f]}} \
        $stripe_west($west_stripe) $stripe_east($east_stripe) $band_y0 $band_y1]] total outside
    result [expr {$total > 0 && [llength $outside] == 0}] lane_band \
      [format "lane %d: %d registers, %d outside the band under stripes %d and %d %s" \
        $lane $total [llength $outside] $west_stripe $east_stripe [lrange $outside 0 2]]

    # the tail: lane products and the read-modify-write behind the bank read
    lassign [unit_registers [list "^u_lane_$lane\\.(partial|product|sum|old)_"] \
      [format {within $x %f %f} $channel_x0($west_stripe) $channel_x1($east_stripe)]] total outside
    result [expr {$total > 0 && [llength $outside] == 0}] lane_tail \
      [format "lane %d: %d tail registers, %d outside the band between the channels at %.2f and %.2f um %s" \
        $lane $total [llength $outside] $channel_x0($west_stripe) $channel_x1($east_stripe) [lrange $outside 0 2]]
  }

  lassign [unit_registers {{^u_apb\.} {^u_cdc\.} {^u_apb_reset_sync\.} {^u_status_sync\.}} \
    [format {expr {[within $x %f %f] && $y >= %f}} \
      $channel_x0(0) $channel_x1(0) [expr {$band_y1 - $place_tolerance}]]] total outside
  result [expr {$total > 0 && [llength $outside] == 0}] apb_place \
    "$total APB and crossing registers, [llength $outside] outside the north end of stripe 0's channel [lrange $outside 0 2]"

  lassign [box_of $table] table_x0 table_y0 table_x1 table_y1
  lassign [unit_registers {{^u_ingress\.} {^u_core_reset_sync\.} {^u_counters\.}} \
    [format {expr {[within $y %f %f] && $x <= %f && ($x >= %f || $y <= %f)}} \
      $band_y0 $band_y1 $stripe_east([expr {$slots_per_lane - 1}]) $table_x1 $table_y0]] total outside
  result [expr {$total > 0 && [llength $outside] == 0}] ingress_place \
    "$total ingress, reset and counter registers, [llength $outside] outside the band east of and below the table [lrange $outside 0 2]"
}

# Clock domains of the registers
proc find_inst {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name] [string map {\\ ""} $name]] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return "NULL"
}

create_clock -name clk -period 1 [get_ports clk]
create_clock -name pclk -period 1 [get_ports pclk]
foreach clock {clk pclk} {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [find_inst [get_full_name $cell]]
    if {$inst ne "NULL"} {
      lappend domain($inst) $clock
    }
  }
}

proc buffer_like {master} {
  set name [$master getName]
  if {![info exists ::buffer_like_cache($name)]} {
    set cell [get_lib_cells -quiet $name]
    set ::buffer_like_cache($name) [expr {$cell ne ""
      && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  return $::buffer_like_cache($name)
}

# what drives an instance's D pin, looking through buffers and inverters
proc d_source {inst} {
  set iterm [$inst findITerm D]
  if {$iterm eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[[$candidate getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$candidate getInst]
        break
      }
    }
    if {$driver eq "" || ![buffer_like [$driver getMaster]]} {
      return [list inst $driver]
    }
    set net "NULL"
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal]} {
        set net [$candidate getNet]
      }
    }
  }
  return ""
}

# Synchronizer flops: first stages take a reset pin or another domain's
# register straight into D, second stages take a first stage.
set reset_ports {rst_n presetn}
set first_stages {}
foreach inst [array names domain] {
  lassign [d_source $inst] kind source
  if {$kind eq "port" && $source in $reset_ports} {
    lappend first_stages $inst
  } elseif {$kind eq "inst" && [info exists domain($source)]
            && [lindex $domain($source) 0] ne [lindex $domain($inst) 0]} {
    lappend first_stages $inst
  }
}
set synchronizers $first_stages
foreach inst [array names domain] {
  lassign [d_source $inst] kind source
  if {$kind eq "inst" && $source in $first_stages} {
    lappend synchronizers $inst
  }
}

# Scan chains
set chain_count 16
set chains [dict create]
set handle [open $::env(SCAN_CHAINS)]
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [regexp -all -inline {\S+} $line] chain position name
  dict lappend chains $chain $name
}
close $handle

result [expr {[dict size $chains] == $chain_count}] scan_chain_count \
  "[dict size $chains] chains in [file tail $::env(SCAN_CHAINS)] (target $chain_count)"

set chained_synchronizers {}
foreach chain [lsort -dictionary [dict keys $chains]] {
  set names [dict get $chains $chain]
  set members {clk 0 pclk 0 none 0}
  set missing 0
  foreach name $names {
    set inst [find_inst $name]
    if {$inst eq "NULL"} {
      incr missing
      continue
    }
    if {[info exists domain($inst)] && [llength $domain($inst)] == 1} {
      dict incr members $domain($inst)
    } else {
      dict incr members none
    }
    if {$inst in $synchronizers} {
      lappend chained_synchronizers [plain_name $inst]
    }
  }
  set clk_count [dict get $members clk]
  set pclk_count [dict get $members pclk]
  set chain_clock($chain) [expr {$pclk_count == 0 ? "clk" : $clk_count == 0 ? "pclk" : "mixed"}]
  set ok [expr {$missing == 0 && [dict get $members none] == 0 && [llength $names] > 0
                && ($clk_count == 0 || $pclk_count == 0)}]
  result $ok scan_chain "$chain: [llength $names] flops, clk $clk_count, pclk $pclk_count,\
    other [dict get $members none], not found $missing"
}
# Chains 0 to 14 hold clk flops and chain 15 the pclk flops, as the
# constraints of both modes time their ports.
set wrong_chains {}
foreach chain [lsort -dictionary [dict keys $chains]] {
  set wanted [expr {$chain == $chain_count - 1 ? "pclk" : "clk"}]
  if {$chain_clock($chain) ne $wanted} {
    lappend wrong_chains "$chain on $chain_clock($chain)"
  }
}
result [expr {[dict size $chains] == $chain_count && [llength $wrong_chains] == 0}] scan_clocks \
  "chains 0 to [expr {$chain_count - 2}] on clk and [expr {$chain_count - 1}] on pclk, wrong: [llength $wrong_chains] [lrange $wrong_chains 0 4]"
result [expr {[llength $first_stages] > 0 && [llength $chained_synchronizers] == 0}] scan_synchronizers \
  "[llength $chained_synchronizers] of [llength $synchronizers] synchronizer flops in chains\
  [lrange $chained_synchronizers 0 4]"

# Chain lengths
# The pclk chain holds only the APB side's flops, so only the clk chains are
# balanced against each other.
set clk_lengths {}
foreach chain [dict keys $chains] {
  if {$chain_clock($chain) eq "clk"} {
    lappend clk_lengths [llength [dict get $chains $chain]]
  }
}
set clk_lengths [lsort -integer $clk_lengths]
set shortest [lindex $clk_lengths 0]
set longest [lindex $clk_lengths end]
result [expr {[llength $clk_lengths] == $chain_count - 1 && $longest - $shortest <= 1}] scan_lengths \
  "[llength $clk_lengths] clk chains of $shortest to $longest flops (target within one flop)"

# Spare cells
# Group G is spare_G_inv, _nand2, _nor2, _ao22, _buf and _flop with their
# tie cell spare_G_tie. A group stands where the mean of its cells' centres
# is.
set setting [exec make --no-print-directory -s -f $::env(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$::env(FLOW_CONFIG) print-WSG_SPARE_GROUPS 2>@1]
set spare_groups ""
regexp {WSG_SPARE_GROUPS\s*[:=]\s*(\d+)} $setting -> spare_groups
set spare_kinds {inv ^INV nand2 ^NAND2 nor2 ^NOR2 ao22 ^AO22 buf ^BUF flop {^(SDF|DFF)} tie ^TIE}

set spares [dict create]
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE"} {
    incr cell_count
  }
  set name [plain_name $inst]
  if {[string match spare_* $name]} {
    dict set spares $name $inst
  }
}

set complete {}
set faults {}
set chained [dict create]
dict for {chain names} $chains {
  foreach name $names {
    dict set chained [string map {\\ ""} $name] $chain
  }
}
set unchained {}
if {$spare_groups ne ""} {
  for {set group 0} {$group < $spare_groups} {incr group} {
    set whole 1
    set x 0.0
    set y 0.0
    foreach {kind pattern} $spare_kinds {
      set name spare_${group}_$kind
      if {![dict exists $spares $name]} {
        set whole 0
        lappend faults "$name missing"
        continue
      }
      set inst [dict get $spares $name]
      dict unset spares $name
      set master [[$inst getMaster] getName]
      if {![regexp $pattern $master]} {
        set whole 0
        lappend faults "$name is $master"
        continue
      }
      lassign [centre_of $inst] cell_x cell_y
      set x [expr {$x + $cell_x / 7.0}]
      set y [expr {$y + $cell_y / 7.0}]
    }
    if {$whole} {
      lappend complete [list $group $x $y]
      if {![dict exists $chained spare_${group}_flop]} {
        lappend unchained spare_${group}_flop
      }
    }
  }
}
set others [lsort -dictionary [dict keys $spares]]
if {$spare_groups eq ""} {
  set figure "no WSG_SPARE_GROUPS in the flow settings"
} else {
  set figure "[llength $complete] complete of $spare_groups"
}
append figure [format ", %d cells, %.2f %% of %d" [expr {7 * [llength $complete]}] \
  [expr {$cell_count ? 700.0 * [llength $complete] / $cell_count : 0.0}] $cell_count]
if {[llength $faults]} {
  append figure ", [llength $faults] faults: [join [lrange $faults 0 4] {; }]"
}
if {[llength $others]} {
  append figure ", [llength $others] spare cells outside the groups [lrange $others 0 4]"
}
result [expr {$spare_groups ne "" && $spare_groups > 0 && [llength $complete] == $spare_groups
              && [llength $others] == 0}] spare_groups $figure
result [expr {[llength $complete] > 0 && [llength $unchained] == 0}] spare_flops \
  "[expr {[llength $complete] - [llength $unchained]}] of [llength $complete] spare flops in scan chains\
  [lrange $unchained 0 4]"

# Spread over the floorplan's regions
# Lane bands are the band under each lane's stripes, channels run between a
# stripe's banks in the bank rows, and the columns lie west and east of the
# stripes (none in the west at two lanes).
set regions {}
foreach lane [lsort -integer [array names lanes]] {
  set west_stripe [expr {$lane * $slots_per_lane}]
  set east_stripe [expr {$west_stripe + $slots_per_lane - 1}]
  lappend regions "lane band $lane" [format {expr {[within $x %f %f] && [within $y %f %f]}} \
    $stripe_west($west_stripe) $stripe_east($east_stripe) $band_y0 $band_y1]
}
for {set stripe 0} {$stripe < $stripe_count} {incr stripe} {
  lappend regions "channel $stripe" [format {expr {[within $x %f %f] && ($y < %f || $y > %f)}} \
    $channel_x0($stripe) $channel_x1($stripe) $band_y0 $band_y1]
}
if {$stripe_count > 0 && !$two_lanes} {
  lappend regions "west column" [format {expr {$x < %f}} $stripe_west(0)]
}
lappend regions "east column" [format {expr {$x > %f}} $stripes_x1]
foreach {region test} $regions {
  set members {}
  foreach entry $complete {
    lassign $entry group x y
    if {[apply [list {x y} $test] $x $y]} {
      lappend members $group
    }
  }
  result [expr {[llength $members] > 0}] spare_spread \
    "$region: [llength $members] groups [lrange $members 0 7]"
}

# Bank clock gates
# Each grid bank's gate stands beside its SRAM's clock pin, and the gate's
# enable register beside the gate, since the gate's clock runs ahead of the
# registers'. Both count from the cells' centres.
set gate_reach 10.0
set gates 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *.g_gate.open_q* $name]} {
    set enable_of([string range $name 0 [expr {[string first .g_gate. $name] - 1}]]) $inst
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match *u_bank_* $name]} {
    continue
  }
  incr gates
  set prefix [string range $name 0 [expr {[string first .g_gate. $name] - 1}]]
  set ram [$block findInst $prefix.u_ram]
  if {$ram eq "NULL" || ![info exists enable_of($prefix)]} {
    result 0 bank_gate "$name: no SRAM or enable register of its own"
    continue
  }
  lassign [[$ram findITerm clk] getAvgXY] found pin_x pin_y
  lassign [centre_of $inst] gate_x gate_y
  lassign [centre_of $enable_of($prefix)] enable_x enable_y
  set to_pin [expr {abs($gate_x - [um $pin_x]) + abs($gate_y - [um $pin_y])}]
  set to_enable [expr {abs($gate_x - $enable_x) + abs($gate_y - $enable_y)}]
  result [expr {$to_pin <= $gate_reach && $to_enable <= $gate_reach}] bank_gate \
    [format "%s: %.1f um from its SRAM's clock pin, enable register %.1f um away (at most %.0f)" \
      $prefix $to_pin $to_enable $gate_reach]
}
result [expr {$gates == 4 * $slots_per_lane * [array size lanes]}] bank_gates \
  "$gates grid bank clock gates"

puts "floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
