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
# of its own with a via from M1 to M2 on the pin and an M2 stub of at
# least M2's least area, drawn here as special wiring that the router keeps
# and routes around. The input pins take their vias from the router, which
# routes the tie nets from M2 up.

# M2 shapes and V1 cuts of cells and supply rails within a box, each as
# {x1 y1 x2 y2}, keyed by layer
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
        lappend geometry {*}[$mpin getGeometry]
      }
    }
    lappend geometry {*}[$master getObstructions]
    foreach shape $geometry {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni {M2 V1}} {
        continue
      }
      dict lappend found [$layer getName] [spare_place_box $inst [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          continue
        }
        if {[[$sbox getTechLayer] getName] ne "M2"} {
          continue
        }
        if {[$sbox xMax] < $bx1 || [$sbox xMin] > $bx2 || [$sbox yMax] < $by1 || [$sbox yMin] > $by2} {
          continue
        }
        dict lappend found M2 [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $found
}

# Whether an M2 box keeps its distance from others: 36 nm end to end on one
# track, 18 nm side to side and 20 nm corner to corner
proc spare_m2_clear {box others} {
  lassign $box ax1 ay1 ax2 ay2
  foreach other $others {
    lassign $other bx1 by1 bx2 by2
    set gap_x [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
    set gap_y [expr {max($by1 - $ay2, $ay1 - $by2)}]
    if {$gap_x < 0 && $gap_y < 0} {
      return 0
    }
    if {$gap_y < 0 && $gap_x < 36} {
      return 0
    }
    if {$gap_x < 0 && $gap_y < 18} {
      return 0
    }
    if {$gap_x >= 0 && $gap_y >= 0 && $gap_x < 20 && $gap_y < 20} {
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
  set via_m1 {}
  set via_m2 {}
  foreach box [$via getBoxes] {
    set name [[$box getTechLayer] getName]
    if {$name in {M1 M2}} {
      set via_[string tolower $name] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set tracks [lsort -integer -unique [[$block findTrackGrid $m2] getGridY]]
  set least [expr {round([$m2 getArea] < 1.0 ? [$m2 getArea] * 1e6 : [$m2 getArea])}]
  set width [$m2 getWidth]
  # a stub long enough for the least area, on whole 9 nm steps
  set half [expr {max([lindex $via_m2 2], int(ceil($least / double($width) / 2.0 / 9.0)) * 9 + 9)}]

  # the groups and their footprints
  set groups {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_([a-z_]+)$} [$inst getName] -> group role]} {
      dict lappend groups $group $inst
    }
  }
  set drawn 0
  dict for {group members} $groups {
    set x1 1e12; set y1 1e12; set x2 -1e12; set y2 -1e12
    foreach inst $members {
      set box [$inst getBBox]
      set x1 [expr {min($x1, [$box xMin])}]
      set y1 [expr {min($y1, [$box yMin])}]
      set x2 [expr {max($x2, [$box xMax])}]
      set y2 [expr {max($y2, [$box yMax])}]
    }
    set footprint [list [expr {int($x1)}] [expr {int($y1)}] [expr {int($x2)}] [expr {int($y2)}]]
    set obstacles [spare_obstacles $block [list [expr {int($x1) - 200}] [expr {int($y1) - 200}] [expr {int($x2) + 200}] [expr {int($y2) + 200}]]]
    set m2_taken [dict get $obstacles M2]
    set cuts [dict get $obstacles V1]
    foreach inst $members {
      if {[string match *_tie [$inst getName]]} {
        continue
      }
      set ibox [$inst getBBox]
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        if {[$iterm getNet] ne "NULL"} {
          error "spares: [$inst getName]/[[$iterm getMTerm] getName] is on a net already"
        }
        set name "[$inst getName]_[[$iterm getMTerm] getName]"

        # every point on an M2 track inside a vertical bar of the pin where
        # the via's M1 fits, with a stub that keeps clear of other M2 and
        # inside the cell, else inside the group
        set choice ""
        foreach inside [list [list [$ibox xMin] [$ibox yMin] [$ibox xMax] [$ibox yMax]] $footprint] {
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
              set cut_ok 1
              foreach cut $cuts {
                lassign $cut cx1 cy1 cx2 cy2
                if {hypot(($cx1 + $cx2) / 2.0 - $x, ($cy1 + $cy2) / 2.0 - $y) < 54} {
                  set cut_ok 0
                }
              }
              if {!$cut_ok} {
                continue
              }
              # the stub runs to whichever side keeps clear, centred first
              foreach shift [list 0 [expr {-$half + [lindex $via_m2 2]}] [expr {$half - [lindex $via_m2 2]}]] {
                set stub [list [expr {$x + $shift - $half}] [expr {$y - $width / 2}] [expr {$x + $shift + $half}] [expr {$y + $width / 2}]]
                lassign $inside ix1 iy1 ix2 iy2
                if {[lindex $stub 0] < $ix1 || [lindex $stub 2] > $ix2} {
                  continue
                }
                if {[spare_m2_clear $stub $m2_taken]} {
                  set choice [list $x $y $stub]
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
            break
          }
        }
        if {$choice eq ""} {
          error "spares: no place for a via and M2 stub on $name"
        }
        lassign $choice x y stub
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm connect $net
        $inst setDoNotTouch $held
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $swire $via $x $y NONE
        odb::dbSBox_create $swire $m2 {*}$stub NONE
        $net setSpecial
        $net setDoNotTouch 1
        lappend m2_taken $stub
        lappend cuts [list [expr {$x - 9}] [expr {$y - 9}] [expr {$x + 9}] [expr {$y + 9}]]
        incr drawn
      }
    }
  }
  stage_log "spares: $drawn output pins on nets of their own, each with a via onto M2 and an M2 stub"
  return $drawn
}
