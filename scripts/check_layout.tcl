# Floorplan and scan checks of a placed level

set level $::env(CHECK_LEVEL)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
source [file dirname [info script]]/../flow/$level/setup.tcl

# Targets of the plan for each level: utilization in percent, the lowest
# and top signal layers, the top supply layer, the edge of each group of
# pins, and at the top the widest channel between partitions in um and the
# die's height over its width. The scatter partition takes lane 0's slots
# (entry bits 0 to 319) on its north edge and lane 3's (960 to 1279) on its
# south edge.
set targets {
  rpt_lane {
    utilization 54 signal_bottom M2 signal_top M5 supply_top M5
    sides {{in_*} left {*} right}
  }
  rpt_scatter {
    utilization 50 signal_bottom M2 signal_top M6 supply_top M6
    sides {
      {in_entry\\[?\\] in_entry\\[??\\] in_entry\\[[12]??\\] in_entry\\[3[01]?\\] in_valid\\[[01]\\] in_credit\\[[01]\\]} top
      {in_entry\\[9[6-9]?\\] in_entry\\[1[0-2]??\\] in_valid\\[[67]\\] in_credit\\[[67]\\]} bottom
      {in_* clk rst_n test_mode scan_*} left {wr_*} right {credit_error* drained} top
    }
  }
  rpt {
    utilization {} signal_bottom M2 signal_top M7 supply_top M9
    sides {{in_* clk test_clk rst_n} left {wr_*} right {rsp_*} top {test_mode scan_*} bottom}
    channel 12.0 aspect 1.3
  }
}
set target [dict get $targets $level]

# Allowed distance of the measured utilization from the target, in points,
# and of the die's aspect from the plan's, which asks for about 1:1.3
set utilization_tolerance 3.0
set aspect_tolerance 0.1
set halo 1.0
set failures 0

proc verdict {ok item detail} {
  global failures
  if {$ok} {
    puts "check_layout: PASS $item: $detail"
  } else {
    puts "check_layout: FAIL $item: $detail"
    incr failures
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Sort the instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![$master isFiller] && ![string match DECAP* [$master getName]]} {
    lappend cells $inst
  }
}
puts "check_layout: $level, [llength $macros] macros, [llength $cells] cells"

# Check utilization: cell area over the row area
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set row_area 0.0
set rows {}
foreach row [$block getRows] {
  set box [box_of [$row getBBox]]
  lappend rows $box
  lassign $box x1 y1 x2 y2
  set row_area [expr {$row_area + [um [expr {$x2 - $x1}]] * [um [expr {$y2 - $y1}]]}]
}
set measured [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0}]
# The target holds at placement, so a routed layout, with its clock tree
# and hold buffers, only reports its figure
set goal [dict get $target utilization]
set routed_check [expr {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)}]
set global_check [expr {[info exists ::env(CHECK_GLOBAL)] && $::env(CHECK_GLOBAL)}]
if {$routed_check} {
  puts [format "check_layout: note: utilization %.1f%% after routing (%.0f of %.0f um2), judged at placement" $measured $cell_area $row_area]
} elseif {$global_check && $goal ne ""} {
  # A globally placed layout has none of the repairs that the rows are
  # sized for, so it is held to the target over the flow's repair allowance
  if {![info exists repair_allowance] || ![string is double -strict $repair_allowance] || $repair_allowance < 1.0} {
    verdict 0 utilization [format "%.1f%% at global placement, but the flow's settings give no repair allowance of 1 or more" $measured]
  } else {
    set predicted [expr {$goal / $repair_allowance}]
    verdict [expr {abs($measured - $predicted) <= $utilization_tolerance}] utilization \
      [format "%.1f%% at global placement against %.1f%% (%s%% over a repair allowance of %.2f) within %.0f points (%.0f of %.0f um2)" \
        $measured $predicted $goal $repair_allowance $utilization_tolerance $cell_area $row_area]
  }
} elseif {$goal eq ""} {
  verdict [expr {$measured > 0 && $measured < 80}] utilization [format "%.1f%% (%.0f of %.0f um2)" $measured $cell_area $row_area]
} else {
  verdict [expr {abs($measured - $goal) <= $utilization_tolerance}] utilization \
    [format "%.1f%% against %s%% within %.0f points (%.0f of %.0f um2)" $measured $goal $utilization_tolerance $cell_area $row_area]
}

# Check the macros: placed and fixed, inside the die, apart from each other,
# unrotated, and with pin edges that face each other across a channel
set die [box_of [$block getDieArea]]
set legal 1
set detail "[llength $macros] fixed inside the die, none overlapping"
foreach inst $macros {
  set box [box_of [$inst getBBox]]
  lassign $box x1 y1 x2 y2
  lassign $die dx1 dy1 dx2 dy2
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    set legal 0
    set detail "[$inst getName] is [$inst getPlacementStatus]"
  } elseif {$x1 < $dx1 || $y1 < $dy1 || $x2 > $dx2 || $y2 > $dy2} {
    set legal 0
    set detail "[$inst getName] leaves the die"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [box_of [$other getBBox]]]} {
      set legal 0
      set detail "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict $legal macros $detail

set oriented 1
set channels {}
set detail ""

# Lanes at the top: lane 0 at the north, every second lane mirrored about x
set lane_tops {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "rpt_lane"} {
    continue
  }
  regexp {\[([0-9]+)} [$inst getName] -> index
  set expected [expr {$index % 2 ? "MX" : "R0"}]
  if {[$inst getOrient] ne $expected} {
    set oriented 0
    set detail "[$inst getName] is [$inst getOrient], planned $expected"
  }
  lappend lane_tops [list $index [[$inst getBBox] yMax]]
}
set order [lmap entry [lsort -integer -decreasing -index 1 $lane_tops] {lindex $entry 0}]
if {[llength $lane_tops] > 0 && $order ne [lsort -integer $order]} {
  set oriented 0
  set detail "lanes from north to south: $order"
}

foreach inst $macros {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  set orient [$inst getOrient]
  if {$orient ni {R0 MY MX R180}} {
    set oriented 0
    set detail "[$inst getName] is rotated ($orient)"
    continue
  }
  # SRAM pins lie on the west edge of the master, so R0 and MX face west
  if {$orient in {R0 MX}} {
    continue
  }
  lassign [box_of [$inst getBBox]] x1 y1 x2 y2
  set partner ""
  foreach other $macros {
    lassign [box_of [$other getBBox]] ox1 oy1 ox2 oy2
    if {[$other getOrient] in {R0 MX} && $ox1 >= $x2 && $oy1 < $y2 && $y1 < $oy2} {
      if {$partner eq "" || $ox1 < [lindex $partner 1]} {
        set partner [list $other $ox1 [expr {min($y2, $oy2)}]]
      }
    }
  }
  if {$partner eq ""} {
    set oriented 0
    set detail "[$inst getName] faces no macro across a channel"
    continue
  }
  lappend channels [list $x2 $y1 [lindex $partner 1] [lindex $partner 2]]
}
if {[llength $macros] > 0} {
  if {$oriented && [llength $lane_tops] > 0} {
    set detail "lanes [join $order {, }] from north to south, odd lanes mirrored"
  } elseif {$oriented} {
    set detail "[llength $channels] facing pairs, every macro unrotated"
  }
  verdict $oriented orientation $detail
}

# Check keep-outs: no row within the halo of a macro or inside a pin channel
set clear 1
set detail "rows keep ${halo} um from the macros and leave [llength $channels] channels free"
set margin [expr {round($halo * $dbu)}]
foreach inst $macros {
  lassign [box_of [$inst getBBox]] x1 y1 x2 y2
  set keepout [list [expr {$x1 - $margin + 1}] [expr {$y1 - $margin + 1}] [expr {$x2 + $margin - 1}] [expr {$y2 + $margin - 1}]]
  foreach row $rows {
    if {[overlaps $row $keepout]} {
      set clear 0
      set detail "a row enters the halo of [$inst getName]"
    }
  }
}
foreach channel $channels {
  foreach row $rows {
    if {[overlaps $row $channel]} {
      set clear 0
      set detail "a row enters the pin channel at x [um [lindex $channel 0]] um"
    }
  }
}
set legalized [expr {![info exists ::env(CHECK_GLOBAL)] || !$::env(CHECK_GLOBAL)}]
if {!$legalized} {
  puts "check_layout: note: cells are not legalized yet, so their overlap with macros is not judged"
}
foreach inst [expr {$legalized ? $cells : {}}] {
  set box [box_of [$inst getBBox]]
  foreach macro $macros {
    if {[overlaps $box [box_of [$macro getBBox]]]} {
      set clear 0
      set detail "[$inst getName] overlaps [$macro getName]"
    }
  }
}
verdict $clear keep-outs $detail

# Check the channels between partitions: every gap between two partitions
# that face each other, with no third one between them, within the limit
if {[dict exists $target channel]} {
  set limit [dict get $target channel]
  set partitions {}
  foreach inst $macros {
    if {[string match rpt_* [[$inst getMaster] getName]]} {
      lappend partitions [list [$inst getName] [box_of [$inst getBBox]]]
    }
  }
  set gaps {}
  foreach first $partitions {
    foreach second $partitions {
      lassign $first first_name first_box
      lassign $second second_name second_box
      if {[string compare $first_name $second_name] >= 0} {
        continue
      }
      lassign $first_box ax1 ay1 ax2 ay2
      lassign $second_box bx1 by1 bx2 by2
      set gap ""
      if {$ay1 < $by2 && $by1 < $ay2} {
        set y1 [expr {max($ay1, $by1)}]
        set y2 [expr {min($ay2, $by2)}]
        if {$ax2 <= $bx1} {
          set gap [list $ax2 $y1 $bx1 $y2]
        } elseif {$bx2 <= $ax1} {
          set gap [list $bx2 $y1 $ax1 $y2]
        }
        set across x
      } elseif {$ax1 < $bx2 && $bx1 < $ax2} {
        set x1 [expr {max($ax1, $bx1)}]
        set x2 [expr {min($ax2, $bx2)}]
        if {$ay2 <= $by1} {
          set gap [list $x1 $ay2 $x2 $by1]
        } elseif {$by2 <= $ay1} {
          set gap [list $x1 $by2 $x2 $ay1]
        }
        set across y
      }
      if {$gap eq ""} {
        continue
      }
      set between 0
      foreach other $partitions {
        if {[lindex $other 0] ni [list $first_name $second_name] && [overlaps $gap [lindex $other 1]]} {
          set between 1
        }
      }
      if {!$between} {
        lassign $gap x1 y1 x2 y2
        set width [expr {$across eq "x" ? $x2 - $x1 : $y2 - $y1}]
        lappend gaps [list [um $width] $first_name $second_name]
      }
    }
  }
  set gaps [lsort -real -decreasing -index 0 $gaps]
  if {[llength $gaps] == 0} {
    verdict 0 channels "no two partitions face each other"
  } else {
    lassign [lindex $gaps 0] widest first_name second_name
    verdict [expr {$widest <= $limit + 0.001}] channels \
      [format "%d channels, widest %.2f um between %s and %s (limit %.0f um)" [llength $gaps] $widest $first_name $second_name $limit]
  }
}

# Check the die's aspect: height over width, the long edges west and east
if {[dict exists $target aspect]} {
  set goal [dict get $target aspect]
  lassign $die dx1 dy1 dx2 dy2
  set aspect [expr {double($dy2 - $dy1) / ($dx2 - $dx1)}]
  verdict [expr {abs($aspect - $goal) <= $aspect_tolerance}] aspect \
    [format "1:%.2f (%.2f x %.2f um) against 1:%.1f within %.1f" $aspect [um [expr {$dx2 - $dx1}]] [um [expr {$dy2 - $dy1}]] $goal $aspect_tolerance]
}

# Check pin sides: the first pattern that matches a port gives its edge
lassign $die dx1 dy1 dx2 dy2
set sided 1
set counted 0
set detail ""
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side ""
  foreach {patterns edge} [dict get $target sides] {
    foreach pattern $patterns {
      if {$side eq "" && [string match $pattern $name]} {
        set side $edge
      }
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    set sided 0
    set detail "$name is not placed"
    continue
  }
  lassign [box_of [lindex [[lindex $pins 0] getBoxes] 0]] px1 py1 px2 py2
  set found [expr {$px1 <= $dx1 ? "left" : $px2 >= $dx2 ? "right" : $py2 >= $dy2 ? "top" : $py1 <= $dy1 ? "bottom" : "inside"}]
  if {$found ne $side} {
    set sided 0
    set detail "$name on the $found edge, planned $side"
  }
  incr counted
}
if {$sided} {
  set detail "$counted pins on their planned edges"
}
verdict $sided pin-sides $detail

# Check layers: the flow's routing range starts and ends on the level's
# signal layers, and every pin and grid shape stays at or under its top
# layers
set tech [ord::get_db_tech]
set signal_bottom [dict get $target signal_bottom]
set signal_top [dict get $target signal_top]
set supply_top [dict get $target supply_top]
set top_level [[$tech findLayer $signal_top] getRoutingLevel]
set supply_level [[$tech findLayer $supply_top] getRoutingLevel]
lassign [split $signal_layers -] flow_bottom flow_top
set layered [expr {$flow_bottom eq $signal_bottom && $flow_top eq $signal_top}]
set detail "signal layers $signal_layers, pins up to $signal_top, grid up to $supply_top"
if {!$layered} {
  set detail "the flow routes signals on $signal_layers, planned $signal_bottom-$signal_top"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level_of [[$box getTechLayer] getRoutingLevel]
      set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
      if {$level_of > $limit} {
        set layered 0
        set detail "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
        set layered 0
        set detail "[$net getName] has a shape on [$layer getName]"
      }
    }
  }
}
verdict $layered layers $detail

# Check routed wires: no signal net has a wire or patch below the lowest
# signal layer, since M1 is left to the cells' own pins. A placed layout
# has no wires to judge, and a layout given as routed must have them.
set bottom_level [[$tech findLayer $signal_bottom] getRoutingLevel]
set routed 0
set low 0
set first ""
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  while {[set step [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$step != $::odb::dbWireDecoder_POINT && $step != $::odb::dbWireDecoder_RECT} {
      set previous ""
      continue
    }

    # a wire runs between two points in a row on one layer, and a patch is a rectangle
    set layer [$decoder getLayer]
    if {($step == $::odb::dbWireDecoder_RECT || $previous eq $layer) && [$layer getRoutingLevel] < $bottom_level} {
      incr low
      if {$first eq ""} {
        set first "[$net getName] on [$layer getName]"
      }
    }
    set previous $layer
  }
}
if {$routed == 0 && !$routed_check} {
  puts "check_layout: note: no routed wires, so the lowest routing layer is not judged"
} elseif {$routed == 0} {
  verdict 0 routed-layers "no signal net has a routed wire"
} else {
  verdict [expr {$low == 0}] routed-layers [expr {$low ? "$low wires or patches under $signal_bottom, first $first" : \
    "$routed routed signal nets, none with a wire under $signal_bottom"}]
}

# Check supplies: every supply pin of every instance is on its net
set unconnected 0
set first ""
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$first eq ""} {
        set first "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
verdict [expr {$unconnected == 0}] supplies [expr {$unconnected ? "$unconnected supply pins open, first $first" : "every supply pin connected"}]

# Check the scan chains: trace each from its input port through the scan
# flops to its output port, across the buffers and inverters that repair
# may have put on the way, and see that every scan flop is on one chain
set scan_flops {}
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}

# Scan inputs and scan output ports that a net reaches through buffers
proc chain_loads {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {$current eq "NULL" || [dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found port
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

set chained 1
set lengths {}
set detail ""
# Chains that run into a hardened partition are the partition's own, and
# its own check traces them
set chain_inputs {}
set partition_chains 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set partition 0
  set queue [list [$bterm getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        set partition 1
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  if {$partition} {
    incr partition_chains
  } else {
    dict set chain_inputs [$bterm getName] $bterm
  }
}
foreach name [lsort -dictionary [dict keys $chain_inputs]] {
  set net [[dict get $chain_inputs $name] getNet]
  set length 0
  set ended 0
  while {$length <= [dict size $scan_flops]} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      set chained 0
      set detail "$name: [llength $loads] scan loads after $length flops"
      break
    }
    set next [lindex $loads 0]
    if {$next eq "port"} {
      set ended 1
      break
    }
    if {[dict get $scan_flops [$next getName]]} {
      set chained 0
      set detail "[$next getName] is on two chains"
      break
    }
    dict set scan_flops [$next getName] 1
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {!$ended && $chained} {
    set chained 0
    set detail "$name does not reach a scan output"
  }
  lappend lengths $length
}
set missed 0
dict for {name seen} $scan_flops {
  if {!$seen} {
    incr missed
  }
}
if {[llength $lengths] == 0} {
  set chained 0
  set detail "no scan input ports"
} elseif {$missed > 0} {
  set chained 0
  set detail "$missed scan flops on no chain"
} elseif {$chained} {
  set detail "[llength $lengths] chains of [join $lengths {, }] flops"
  if {$partition_chains > 0} {
    append detail ", and $partition_chains chains through partitions, traced there"
  }
}
verdict $chained scan-chains $detail

# Check that the flops kept out of the chains are plain flops
set kept {}
foreach inst $cells {
  set name [$inst getName]
  if {[regexp {u_reset_sync|u_reset_register|in_ready_q|wr_valid_q|rsp_valid_q} $name] &&
      [string match SDF* [[$inst getMaster] getName]]} {
    lappend kept $name
  }
}
verdict [expr {[llength $kept] == 0}] scan-exclusions [expr {[llength $kept] ? "scan flops: [lrange $kept 0 3]" : "reset and handshake flops are plain"}]

# Check the spare groups: every row point within reach of a group, and
# each group whole, with its gates tied low and its flop off the clock
set reach 30.0
set groups {}
set broken ""
foreach inst $cells {
  if {[regexp {^spare_([0-9]+)_inverter$} [$inst getName] -> index]} {
    lassign [$inst getLocation] x y
    lappend groups [list $x $y]
    foreach role {nand nor aoi mux mux_inverter flop tie} {
      set member [$block findInst spare_${index}_$role]
      if {$member eq "NULL"} {
        set broken "group $index has no $role"
        continue
      }
      foreach iterm [$member getITerms] {
        if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "spare_${index}_low")} {
          set broken "[$member getName]/[[$iterm getMTerm] getName] is not tied low"
        }
      }
    }
  }
}
set farthest 0.0
foreach row $rows {
  lassign $row x1 y1 x2 y2
  if {$y1 % 2000 >= $y2 - $y1} {
    continue
  }
  set y [expr {($y1 + $y2) / 2}]
  for {set x $x1} {$x <= $x2} {incr x 2000} {
    set nearest 1e12
    foreach group $groups {
      set nearest [expr {min($nearest, hypot([lindex $group 0] - $x, [lindex $group 1] - $y))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
  }
}
set farthest [um $farthest]
if {!$legalized} {
  puts "check_layout: note: spares are added after repair, so they are not judged at global placement"
} elseif {$broken ne ""} {
  verdict 0 spares $broken
} else {
  verdict [expr {[llength $groups] > 0 && $farthest <= $reach}] spares \
    [format "%d groups, farthest row point %.1f um from a group (limit %.0f um)" [llength $groups] $farthest $reach]
}

# Check the spare pins of a routed layout: every input and output pin of
# every spare cell stands on a via from M1 to M2 of its own, with M2 of at
# least the layer's least area on it, and an output that is still on a net
# of its own keeps that M2 inside its group, so that a metal-only change
# adds and removes wiring on M2 and above only
source [file dirname [info script]]/../flow/lib/spare_pins.tcl
if {!$routed_check} {
  puts "check_layout: note: the spare pins' vias are judged on a routed layout only"
} else {
  set pins [spare_pins $block]
  set missing {}
  set cell_vias 0
  foreach entry $pins {
    if {[dict get $entry fault] ne ""} {
      lappend missing "[dict get $entry inst]/[dict get $entry pin] [dict get $entry fault]"
    } elseif {[dict get $entry kind] eq "cell"} {
      incr cell_vias
    }
  }
  foreach fault [lrange $missing 0 9] {
    puts "check_layout: spare pin $fault"
  }
  if {[llength $pins] == 0} {
    verdict 0 spare-pins "no spare pins found"
  } else {
    verdict [expr {[llength $missing] == 0}] spare-pins [format "%d of %d spare pins without a via onto M2 of their own, joined to their net or with a stub of the least area (%d on the cell's own via and M2)" \
      [llength $missing] [llength $pins] $cell_vias]
  }
}

# Count the SLVT cells against the specification's limit of 28% of the
# standard cells (taps excluded)
set counted 0
set slvt 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match TAPCELL* $name]} {
    continue
  }
  incr counted
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set share [expr {$counted ? 100.0 * $slvt / $counted : 0}]
verdict [expr {$share <= 28.0}] slvt [format "%.1f%% of %d cells (limit 28%%)" $share $counted]

if {$failures > 0} {
  puts "check_layout: $failures checks failed"
  exit 1
}
puts "check_layout: all checks passed"
exit 0
