# Spare cell groups

source [file dirname [info script]]/spare_pins.tcl

set spare_masters {
  inverter INVx1_ASAP7_75t_R
  nand NAND2x1_ASAP7_75t_R
  nor NOR2x1_ASAP7_75t_R
  aoi AOI22x1_ASAP7_75t_R
  mux AO22x1_ASAP7_75t_R
  mux_inverter INVx1_ASAP7_75t_R
  flop SDFHx1_ASAP7_75t_R
}

# Nearest point on the rows to (x, y), all in database units
proc nearest_row_point {rows x y} {
  set best ""
  foreach row $rows {
    lassign $row x1 y1 x2 y2
    set px [expr {min(max($x, $x1), $x2 - 3500)}]
    set py $y1
    set distance [expr {hypot($px - $x, ($y1 + $y2) / 2.0 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  return [lrange $best 1 2]
}

# Row points farther than reach from every group, sampled every step um
# along rows that lie every step um apart
proc uncovered_points {rows groups reach step} {
  set far {}
  foreach row $rows {
    lassign $row x1 y1 x2 y2
    if {$y1 % $step >= $y2 - $y1} {
      continue
    }
    set y [expr {($y1 + $y2) / 2}]
    for {set x $x1} {$x <= $x2} {incr x $step} {
      set covered 0
      foreach group $groups {
        lassign $group gx gy
        if {hypot($gx - $x, $gy - $y) <= $reach} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        lappend far [list $x $y]
      }
    }
  }
  return $far
}

# Create one group at (x, y): every spare cell with its inputs tied low by
# the group's own tie cell. The gates are dont_touch; the flop is not,
# because a dont_touch flop stops the clock tree builder.
proc create_spare_group {index x y} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # join the placement group of a region that holds the point, or
  # legalization pushes the cells out of it
  set region_group ""
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        set region_group [lindex [$region getGroups] 0]
      }
    }
  }

  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${index}_tie]
  set net [odb::dbNet_create $block spare_${index}_low]
  [$tie findITerm L] connect $net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  if {$region_group ne ""} {
    $region_group addInst $tie
  }
  foreach {role master} $::spare_masters {
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${index}_$role]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$region_group ne ""} {
      $region_group addInst $inst
    }
    if {$role ne "flop"} {
      set_dont_touch [get_cells spare_${index}_$role]
    }
  }
  set_dont_touch [get_nets spare_${index}_low]
}

# Put a group beside each set of anchor cells (a name pattern each), then
# groups on a square grid of at most pitch um over the die, each moved to the
# nearest row, then add groups until every row site is within reach
proc insert_spares {pitch reach {anchors {}}} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set die [$block getDieArea]
  set width [$die dx]
  set height [$die dy]
  set columns [expr {int(ceil(double($width) / [um $pitch]))}]
  set lines [expr {int(ceil(double($height) / [um $pitch]))}]
  set step_x [expr {double($width) / $columns}]
  set step_y [expr {double($height) / $lines}]

  set groups {}
  foreach pattern $anchors {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count == 0} {
      error "spares: no cell matches the anchor $pattern"
    }
    lappend groups [nearest_row_point $rows [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
  }
  set anchor_groups [llength $groups]
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $lines} {incr j} {
      set point [nearest_row_point $rows [expr {round(($i + 0.5) * $step_x)}] [expr {round(($j + 0.5) * $step_y)}]]
      set duplicate 0
      foreach group $groups {
        if {hypot([lindex $group 0] - [lindex $point 0], [lindex $group 1] - [lindex $point 1]) < [um 10.0]} {
          set duplicate 1
        }
      }
      if {!$duplicate} {
        lappend groups $point
      }
    }
  }
  set grid_groups [llength $groups]

  # cover what the grid leaves, such as the far ends of narrow channels
  set far [uncovered_points $rows $groups [um $reach] [um 2.0]]
  while {[llength $far] > 0} {
    lassign [lindex $far 0] x y
    set point [nearest_row_point $rows $x $y]
    lappend groups $point
    set left {}
    foreach candidate $far {
      if {hypot([lindex $candidate 0] - [lindex $point 0], [lindex $candidate 1] - [lindex $point 1]) > [um $reach]} {
        lappend left $candidate
      }
    }
    set far $left
  }

  set index 0
  foreach group $groups {
    create_spare_group $index {*}$group
    incr index
  }
  stage_log "spares: $index groups, $anchor_groups beside anchors, [expr {$grid_groups - $anchor_groups}] on the $columns x $lines grid"
  return $index
}

proc fix_spares {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
}

# Output nets of the spare cells. A metal-only change must not touch M1,
# so every output pin of every spare gate and of the spare flop gets a net
# of its own with a via from M1 to M2 on the pin and an M2 stub of at least
# M2's least area. Before routing, each such net gets a block pin on M2
# above its cell pin, the size of the stub, so that the router lays the via
# itself and keeps every rule between the stub and the other nets. The
# router holds no rule to the wiring of a net with one pin, which is why a
# stub drawn as wiring alone is not enough. The finishing stage turns each
# block pin into wire of its net and removes the pin. The input pins take
# their vias from the tie nets, which route from M2 up.

# M2 shapes and V1 cuts of the cells and special wiring near a box, as
# {x1 y1 x2 y2 owner}, keyed by layer
proc spare_obstacles {block box} {
  lassign $box bx1 by1 bx2 by2
  set found {M2 {} V1 {}}
  foreach inst [$block getInsts] {
    set ibox [$inst getBBox]
    if {[$ibox xMax] < $bx1 || [$ibox xMin] > $bx2 || [$ibox yMax] < $by1 || [$ibox yMin] > $by2} {
      continue
    }
    set master [$inst getMaster]
    set geometry {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          lappend geometry [list $shape "[$inst getName]/[$mterm getName]"]
        }
      }
    }
    foreach shape [$master getObstructions] {
      lappend geometry [list $shape "[$inst getName]/obstruction"]
    }
    foreach entry $geometry {
      lassign $entry shape owner
      set layer [$shape getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni {M2 V1}} {
        continue
      }
      dict lappend found [$layer getName] [concat [spare_place_box $inst [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]] [list $owner]]
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M2"} {
          continue
        }
        if {[$sbox xMax] < $bx1 || [$sbox xMin] > $bx2 || [$sbox yMax] < $by1 || [$sbox yMin] > $by2} {
          continue
        }
        dict lappend found M2 [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [$net getName]]
      }
    }
  }
  return $found
}

# Whether an M2 box keeps clear of the M2 of others: 32 nm from any shape
# on its own track, past the rules' 31 nm from end to end, and on the
# neighbouring tracks, 18 nm away, either side by side or 20 nm or more
# apart along the track, as the corner rule asks
proc spare_m2_clear {box others} {
  lassign $box ax1 ay1 ax2 ay2
  foreach other $others {
    lassign $other bx1 by1 bx2 by2
    set gap_x [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
    set gap_y [expr {max($by1 - $ay2, $ay1 - $by2)}]
    if {$gap_y < 0} {
      if {$gap_x < 32} {
        return 0
      }
    } elseif {$gap_y < 18} {
      if {$gap_x < 20} {
        return 0
      }
    } elseif {$gap_y < 20 && $gap_x >= 0 && $gap_x < 20} {
      return 0
    }
  }
  return 1
}

# Name of the block pin that holds a spare output's stub during routing
proc spare_stub_pin {net_name} {
  return "${net_name}_stub"
}

proc place_spare_stubs {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set m2 [$tech findLayer M2]
  set via [$tech findVia VIA12]
  if {$via eq "NULL"} {
    error "spares: the technology has no VIA12"
  }
  set via_m1 [lindex [dict get [spare_via_boxes $via 0 0] M1] 0]
  set tracks [lsort -integer -unique [[$block findTrackGrid $m2] getGridY]]
  set width [$m2 getWidth]

  # a stub of the least area or more, on whole 2 nm steps
  set half [expr {int(ceil([spare_least_area $block] / double($width) / 4.0)) * 2}]

  set groups {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_([a-z_]+)$} [$inst getName] -> group role]} {
      dict lappend groups $group $inst
    }
  }
  set placed 0
  dict for {group members} $groups {
    set x1 {}
    foreach inst $members {
      set box [$inst getBBox]
      if {$x1 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      }
      set x1 [expr {min($x1, [$box xMin])}]
      set y1 [expr {min($y1, [$box yMin])}]
      set x2 [expr {max($x2, [$box xMax])}]
      set y2 [expr {max($y2, [$box yMax])}]
    }
    set footprint [list $x1 $y1 $x2 $y2]
    set taken [dict get [spare_obstacles $block [list [expr {$x1 - 200}] [expr {$y1 - 200}] [expr {$x2 + 200}] [expr {$y2 + 200}]]] M2]
    foreach inst $members {
      if {[string match *_tie [$inst getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        if {[$iterm getNet] ne "NULL"} {
          error "spares: [$inst getName]/[[$iterm getMTerm] getName] is on a net already"
        }
        set name "[$inst getName]_[[$iterm getMTerm] getName]"

        # above a vertical bar of the pin, on a track where the via's M1
        # fits, clear of the cells' M2, the rails and the other stubs
        set choice ""
        foreach pin [spare_pin_boxes $iterm M1] {
          lassign $pin px1 py1 px2 py2
          if {$px2 - $px1 < [lindex $via_m1 2] - [lindex $via_m1 0]} {
            continue
          }
          set x [expr {($px1 + $px2) / 2}]
          foreach y $tracks {
            if {$y + [lindex $via_m1 1] < $py1 || $y + [lindex $via_m1 3] > $py2} {
              continue
            }
            set stub [list [expr {$x - $half}] [expr {$y - $width / 2}] [expr {$x + $half}] [expr {$y + $width / 2}]]
            lassign $footprint fx1 fy1 fx2 fy2
            if {[lindex $stub 0] < $fx1 || [lindex $stub 2] > $fx2} {
              continue
            }
            if {[spare_m2_clear $stub $taken]} {
              set choice $stub
              break
            }
          }
          if {$choice ne ""} {
            break
          }
        }
        if {$choice eq ""} {
          error "spares: no place for an M2 stub above [$inst getName]/[[$iterm getMTerm] getName]"
        }
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm connect $net
        $inst setDoNotTouch $held
        set bterm [odb::dbBTerm_create $net [spare_stub_pin $name]]
        $bterm setSigType SIGNAL
        $bterm setIoType OUTPUT
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m2 {*}$choice
        $bpin setPlacementStatus FIRM
        $net setDoNotTouch 1
        lappend taken [concat $choice [list $name]]
        incr placed
      }
    }
  }
  stage_log "spares: $placed output pins on nets of their own, each held to an M2 stub by a pin of the block for routing"
  return $placed
}

# Turn each stub pin into wire of its net: the router's via onto the cell
# pin and M2 along the via's track over the whole stub. The router's own
# wire lies within them. Then remove the pin.
proc finish_spare_stubs {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set m1 [$tech findLayer M1]
  set m2 [$tech findLayer M2]
  set half_width [expr {[$m2 getWidth] / 2}]
  set finished 0
  foreach bterm [$block getBTerms] {
    if {![string match spare_*_stub [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[llength $boxes] != 1 || [llength [$net getITerms]] != 1} {
      error "spares: [$bterm getName] is not one stub on a net of one cell pin"
    }
    lassign [lindex $boxes 0] sx1 sy1 sx2 sy2
    set iterm [lindex [$net getITerms] 0]
    lassign [spare_net_wiring $net] vias shapes
    set own {}
    foreach via $vias {
      lassign $via x y via_boxes
      lassign [lindex [dict get $via_boxes V1] 0] cx1 cy1 cx2 cy2
      foreach pin_box [spare_pin_boxes $iterm M1] {
        lassign $pin_box px1 py1 px2 py2
        if {$cx1 >= $px1 && $cx2 <= $px2 && $cy1 >= $py1 && $cy2 <= $py2} {
          lappend own $via
          break
        }
      }
    }
    if {[llength $own] != 1} {
      error "spares: the router left [llength $own] vias on the pin of [$net getName]"
    }
    lassign [lindex $own 0] x y
    set y_stub [expr {($sy1 + $sy2) / 2}]
    if {$y != $y_stub} {
      error "spares: the via of [$net getName] stands off its stub's track ($y against $y_stub)"
    }
    foreach shape $shapes {
      lassign $shape x1 y1 x2 y2
      if {$y1 != $sy1 || $y2 != $sy2 || $x1 < min($sx1, $x - 14) || $x2 > max($sx2, $x + 14)} {
        error "spares: the router's M2 of [$net getName] leaves its stub"
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $m1 ROUTED
    $encoder addPoint $x $y
    $encoder addTechVia [$tech findVia VIA12]
    foreach end [list [expr {min($sx1, $x - 14) + $half_width}] [expr {max($sx2, $x + 14) - $half_width}]] {
      if {$end != $x} {
        $encoder newPath $m2 ROUTED
        $encoder addPoint $x $y
        $encoder addPoint $end $y
      }
    }
    $encoder end
    $net setDoNotTouch 0
    odb::dbBTerm_destroy $bterm
    $net setDoNotTouch 1
    incr finished
  }
  stage_log "spares: $finished stub pins turned into wire of their nets"
  return $finished
}

# At a level whose routing leaves M2 sparse, as at the top, the stubs are
# drawn on the finished wiring instead, as routed wire of each new net,
# where the wiring leaves M2 and V1 clear by the layers' rules. Special
# wiring would not serve: its DEF path is read back with ends half a width
# longer than drawn, which broke the corner rule beside three stubs. Holding 427
# stub pins through the top's routing moved its clock routes and took the
# clock skew from 70 to 105 ps.

# M2 shapes of wires, special wires and cell pins or obstructions, and V1
# cuts, within each window of a dict of windows, each as {x1 y1 x2 y2 owner},
# keyed by window and then by layer
proc spare_neighbours {block windows} {
  set found {}
  set tech [[ord::get_db] getTech]
  foreach inst [$block getInsts] {
    set ibox [$inst getBBox]
    set near [spare_windows_touching $windows [list [$ibox xMin] [$ibox yMin] [$ibox xMax] [$ibox yMax]]]
    if {[llength $near] == 0} {
      continue
    }
    set master [$inst getMaster]
    foreach mterm [$master getMTerms] {
      set owner "[$inst getName]/[$mterm getName]"
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          spare_add_shape found $near $windows $owner [$shape getTechLayer] \
            [spare_place_box $inst [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        }
      }
    }
    foreach shape [$master getObstructions] {
      spare_add_shape found $near $windows "[$inst getName]/obstruction" [$shape getTechLayer] \
        [spare_place_box $inst [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          continue
        }
        set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        spare_add_shape found [spare_windows_touching $windows $box] $windows [$net getName] [$sbox getTechLayer] $box
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set wbox [$wire getBBox]
    if {$wbox eq "NULL"} {
      continue
    }
    set near [spare_windows_touching $windows [list [$wbox xMin] [$wbox yMin] [$wbox xMax] [$wbox yMax]]]
    if {[llength $near] == 0} {
      continue
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          dict for {layer boxes} [spare_via_boxes $via $x $y] {
            foreach box $boxes {
              spare_add_shape found $near $windows [$net getName] [$tech findLayer $layer] $box
            }
          }
        } else {
          spare_add_shape found $near $windows [$net getName] [$shape getTechLayer] \
            [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  return $found
}

proc spare_windows_touching {windows box} {
  set near {}
  dict for {key window} $windows {
    if {[spare_touch $window $box]} {
      lappend near $key
    }
  }
  return $near
}

proc spare_add_shape {name near windows owner layer box} {
  upvar 1 $name found
  if {$layer eq "NULL" || [$layer getName] ni {M2 V1}} {
    return
  }
  foreach key $near {
    if {[spare_touch [dict get $windows $key] $box]} {
      dict lappend found "$key [$layer getName]" [concat $box [list $owner]]
    }
  }
}

# Whether a V1 cut keeps 18 nm from every other cut
proc spare_cut_clear {box others} {
  lassign $box ax1 ay1 ax2 ay2
  foreach other $others {
    lassign $other bx1 by1 bx2 by2
    set gap_x [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
    set gap_y [expr {max($by1 - $ay2, $ay1 - $by2)}]
    if {$gap_x < 18 && $gap_y < 18} {
      return 0
    }
  }
  return 1
}

# Whether a drawn stub keeps clear of the finished wiring: the clearance of
# spare_m2_clear, and where strict, the neighbouring tracks free within
# 36 nm of the stub's ends as well
proc spare_stub_clear {box others strict} {
  if {![spare_m2_clear $box $others]} {
    return 0
  }
  if {!$strict} {
    return 1
  }
  lassign $box ax1 ay1 ax2 ay2
  foreach other $others {
    lassign $other bx1 by1 bx2 by2
    set gap_x [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
    set gap_y [expr {max($by1 - $ay2, $ay1 - $by2)}]
    if {$gap_y >= 0 && $gap_y < 20 && $gap_x < 36} {
      return 0
    }
  }
  return 1
}

proc draw_spare_outputs {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set m2 [$tech findLayer M2]
  set via [$tech findVia VIA12]
  if {$via eq "NULL"} {
    error "spares: the technology has no VIA12"
  }
  set boxes [spare_via_boxes $via 0 0]
  set via_m1 [lindex [dict get $boxes M1] 0]
  set via_m2 [lindex [dict get $boxes M2] 0]
  set via_cut [lindex [dict get $boxes V1] 0]
  set tracks [lsort -integer -unique [[$block findTrackGrid $m2] getGridY]]
  set width [$m2 getWidth]
  set half [expr {int(ceil([spare_least_area $block] / double($width) / 4.0)) * 2}]

  set groups {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_([a-z_]+)$} [$inst getName] -> group role]} {
      dict lappend groups $group $inst
    }
  }
  set footprints {}
  set windows {}
  dict for {group members} $groups {
    set x1 {}
    foreach inst $members {
      set box [$inst getBBox]
      if {$x1 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      }
      set x1 [expr {min($x1, [$box xMin])}]
      set y1 [expr {min($y1, [$box yMin])}]
      set x2 [expr {max($x2, [$box xMax])}]
      set y2 [expr {max($y2, [$box yMax])}]
    }
    dict set footprints $group [list $x1 $y1 $x2 $y2]
    dict set windows $group [list [expr {$x1 - 200}] [expr {$y1 - 200}] [expr {$x2 + 200}] [expr {$y2 + 200}]]
  }
  set neighbours [spare_neighbours $block $windows]

  set drawn 0
  set relaxed 0
  dict for {group members} $groups {
    set taken_m2 [expr {[dict exists $neighbours "$group M2"] ? [dict get $neighbours "$group M2"] : {}}]
    set taken_cuts [expr {[dict exists $neighbours "$group V1"] ? [dict get $neighbours "$group V1"] : {}}]
    lassign [dict get $footprints $group] fx1 fy1 fx2 fy2
    foreach inst $members {
      if {[string match *_tie [$inst getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] ne "NULL"} {
          continue
        }
        set name "[$inst getName]_[[$iterm getMTerm] getName]"
        set owner "[$inst getName]/[[$iterm getMTerm] getName]"
        set others {}
        foreach shape $taken_m2 {
          if {[lindex $shape 4] ne $owner} {
            lappend others $shape
          }
        }
        set cuts {}
        foreach shape $taken_cuts {
          if {[lindex $shape 4] ne $owner} {
            lappend cuts $shape
          }
        }

        # every point on an M2 track inside a vertical bar of the pin where
        # the via's M1 fits, the strict clearance first
        set choice ""
        foreach strict {1 0} {
          foreach pin [spare_pin_boxes $iterm M1] {
            lassign $pin px1 py1 px2 py2
            if {$px2 - $px1 < [lindex $via_m1 2] - [lindex $via_m1 0]} {
              continue
            }
            set x [expr {($px1 + $px2) / 2}]
            foreach y $tracks {
              if {$y + [lindex $via_m1 1] < $py1 || $y + [lindex $via_m1 3] > $py2} {
                continue
              }
              set cut [list [expr {$x + [lindex $via_cut 0]}] [expr {$y + [lindex $via_cut 1]}] \
                [expr {$x + [lindex $via_cut 2]}] [expr {$y + [lindex $via_cut 3]}]]
              if {![spare_cut_clear $cut $cuts]} {
                continue
              }
              foreach shift [list 0 [expr {[lindex $via_m2 0] + $half}] [expr {[lindex $via_m2 2] - $half}]] {
                set stub [list [expr {$x + $shift - $half}] [expr {$y - $width / 2}] [expr {$x + $shift + $half}] [expr {$y + $width / 2}]]
                if {[lindex $stub 0] < $fx1 || [lindex $stub 2] > $fx2} {
                  continue
                }
                if {[spare_stub_clear $stub $others $strict]} {
                  set choice [list $x $y $stub $cut]
                  break
                }
              }
              if {$choice ne ""} {
                break
              }
            }
            if {$choice ne ""} {
              break
            }
          }
          if {$choice ne ""} {
            if {!$strict} {
              incr relaxed
            }
            break
          }
        }
        if {$choice eq ""} {
          error "spares: no clear place for a via and M2 stub on $owner"
        }
        lassign $choice x y stub cut
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm connect $net
        $inst setDoNotTouch $held

        # routed wire, so that every reader extends the segment ends alike:
        # the via, then M2 from the via to each end of the stub
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        $encoder newPath [$tech findLayer M1] ROUTED
        $encoder addPoint $x $y
        $encoder addTechVia $via
        foreach end [list [expr {[lindex $stub 0] + $width / 2}] [expr {[lindex $stub 2] - $width / 2}]] {
          if {$end != $x} {
            $encoder newPath $m2 ROUTED
            $encoder addPoint $x $y
            $encoder addPoint $end $y
          }
        }
        $encoder end
        $net setDoNotTouch 1
        lappend taken_m2 [concat $stub [list $name]]
        lappend taken_cuts [concat $cut [list $name]]
        incr drawn
      }
    }
  }
  stage_log "spares: $drawn output pins given a net of their own with a via and M2 stub drawn on the finished wiring, $relaxed of them beside wiring on a neighbouring track"
  return $drawn
}
