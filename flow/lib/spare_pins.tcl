# Spare pins and their vias onto M2

# Boxes of a pin's shapes on one layer, in the block's coordinates
proc spare_pin_boxes {iterm layer} {
  set inst [$iterm getInst]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      lappend boxes [spare_place_box $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  return $boxes
}

# A box of a cell's master placed with the cell: its origin at the lower
# left of the cell's outline, turned by the cell's orientation
proc spare_place_box {inst box} {
  lassign $box x1 y1 x2 y2
  set outline [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set ox [$outline xMin]
  set oy [$outline yMin]
  switch [$inst getOrient] {
    R0 { return [list [expr {$ox + $x1}] [expr {$oy + $y1}] [expr {$ox + $x2}] [expr {$oy + $y2}]] }
    MX { return [list [expr {$ox + $x1}] [expr {$oy + $height - $y2}] [expr {$ox + $x2}] [expr {$oy + $height - $y1}]] }
    MY { return [list [expr {$ox + $width - $x2}] [expr {$oy + $y1}] [expr {$ox + $width - $x1}] [expr {$oy + $y2}]] }
    R180 { return [list [expr {$ox + $width - $x2}] [expr {$oy + $height - $y2}] [expr {$ox + $width - $x1}] [expr {$oy + $height - $y1}]] }
    default { error "spare pins: [$inst getName] has the orientation [$inst getOrient], which the check does not place" }
  }
}

proc spare_overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc spare_touch {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

# Boxes of a via's shapes, keyed by layer name, placed at (x, y)
proc spare_via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq "NULL"} {
      continue
    }
    dict lappend boxes [[$box getTechLayer] getName] \
      [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

# The wiring of a net as {vias m2}: vias from M1 to M2 as {x y boxes} and
# the net's M2 boxes, from its routed wire and from its special wiring. The
# router's patches are left out, because the open layout tool does not list
# them, so a stub's least area is judged on its drawn M2 alone and the
# design rule check judges the rest.
proc spare_net_wiring {net} {
  set vias {}
  set m2 {}
  set up {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    # every shape of the wire, path by path: segments, patches and vias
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
          set boxes [spare_via_boxes $via $x $y]
          if {[dict exists $boxes M1] && [dict exists $boxes M2]} {
            lappend vias [list $x $y $boxes]
          } elseif {[dict exists $boxes M2]} {
            lappend up {*}[dict get $boxes M2]
          }
          if {[dict exists $boxes M2]} {
            lappend m2 {*}[dict get $boxes M2]
          }
        } elseif {[[$shape getTechLayer] getName] eq "M2"} {
          lappend m2 [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        set boxes [spare_via_boxes $via $x $y]
        if {[dict exists $boxes M1] && [dict exists $boxes M2]} {
          lappend vias [list $x $y $boxes]
        } elseif {[dict exists $boxes M2]} {
          lappend up {*}[dict get $boxes M2]
        }
        if {[dict exists $boxes M2]} {
          lappend m2 {*}[dict get $boxes M2]
        }
      } elseif {[[$box getTechLayer] getName] eq "M2"} {
        lappend m2 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [list [lsort -unique $vias] [lsort -unique $m2] [lsort -unique $up]]
}

# Area of the union of boxes, by cutting them along every edge
proc spare_union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    lappend xs $x1 $x2
    lappend ys $y1 $y2
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      set cx [expr {($xa + $xb) / 2.0}]
      set cy [expr {($ya + $yb) / 2.0}]
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$cx > $x1 && $cx < $x2 && $cy > $y1 && $cy < $y2} {
          set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

# The M2 boxes that join a start box, directly or through each other
proc spare_m2_piece {start boxes} {
  set piece [list $start]
  set left $boxes
  set grown 1
  while {$grown} {
    set grown 0
    set rest {}
    foreach box $left {
      set joined 0
      foreach member $piece {
        if {[spare_touch $box $member]} {
          set joined 1
          break
        }
      }
      if {$joined} {
        lappend piece $box
        set grown 1
      } else {
        lappend rest $box
      }
    }
    set left $rest
  }
  return $piece
}

# Least area of M2 in square database units. The layout tool gives the
# technology's AREA in square nanometres, and a value under 1 would be in
# square micrometres.
proc spare_least_area {block} {
  set area [[[[ord::get_db] getTech] findLayer M2] getArea]
  if {$area < 1.0} {
    set area [expr {$area * pow([$block getDbUnitsPerMicron], 2)}]
  } elseif {[$block getDbUnitsPerMicron] != 1000} {
    set area [expr {$area * pow([$block getDbUnitsPerMicron] / 1000.0, 2)}]
  }
  return [expr {round($area)}]
}

# A pin's own via from M1 to M2 inside the cell, where the cell draws one
# with M2 on it (the scan flop's D, SI and SE): {x y m2_boxes}, or empty
proc spare_cell_via {iterm} {
  set cuts [spare_pin_boxes $iterm V1]
  set m2 [spare_pin_boxes $iterm M2]
  if {[llength $cuts] == 0 || [llength $m2] == 0} {
    return {}
  }
  lassign [lindex $cuts 0] x1 y1 x2 y2
  return [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] $m2]
}

# The groups of spare cells: group -> role -> instance
proc spare_groups {block} {
  set groups {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_([a-z_]+)$} [$inst getName] -> group role]} {
      dict set groups $group $role $inst
    }
  }
  return $groups
}

# A metal-only change adds and removes wiring on M2 and above only, so each
# spare pin must already stand on a VIA12 of its own. An input takes it from
# its tie net's wiring, or from the cell where the cell draws the via and M2
# (the scan flop's D, SI and SE), and that M2 must join the rest of the net.
# An output alone on its net must have M2 of the layer's least area on its
# via, inside its group.
#
# Every signal pin of every spare cell but the tie cells, each as a dict:
# inst, pin, direction, net, via ({x y} of its own via or empty), area
# (M2 on that via, in square database units), inside (1 where that M2
# lies within the group's footprint) and fault (empty when the pin stands
# on a via of its own with enough M2)
proc spare_pins {block} {
  set tech [[ord::get_db] getTech]
  set least [spare_least_area $block]
  set wiring {}
  set result {}
  dict for {group roles} [spare_groups $block] {
    set footprint {}
    dict for {role inst} $roles {
      set box [$inst getBBox]
      set footprint [expr {$footprint eq "" ? [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] : \
        [list [expr {min([lindex $footprint 0], [$box xMin])}] [expr {min([lindex $footprint 1], [$box yMin])}] \
              [expr {max([lindex $footprint 2], [$box xMax])}] [expr {max([lindex $footprint 3], [$box yMax])}]]}]
    }
    dict for {role inst} $roles {
      if {$role eq "tie"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set output [$iterm isOutputSignal]
        if {!$output && ![$iterm isInputSignal]} {
          continue
        }
        set entry [dict create inst [$inst getName] pin [[$iterm getMTerm] getName] \
          direction [expr {$output ? "output" : "input"}] net "" via {} kind wire area 0 inside 0 fault ""]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          dict set entry fault "on no net"
          lappend result $entry
          continue
        }
        dict set entry net [$net getName]
        if {![dict exists $wiring [$net getName]]} {
          dict set wiring [$net getName] [spare_net_wiring $net]
        }
        lassign [dict get $wiring [$net getName]] vias m2 up
        set alone [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1}]
        set pin_boxes [spare_pin_boxes $iterm M1]
        set own {}
        foreach via $vias {
          lassign $via x y boxes
          set cut [lindex [dict get $boxes V1] 0]
          lassign $cut cx1 cy1 cx2 cy2
          foreach pin_box $pin_boxes {
            lassign $pin_box px1 py1 px2 py2
            if {$cx1 >= $px1 && $cx2 <= $px2 && $cy1 >= $py1 && $cy2 <= $py2} {
              lappend own $via
              break
            }
          }
        }
        set cell_via [spare_cell_via $iterm]
        if {[llength $own] == 0 && $cell_via ne ""} {
          # the cell's own cut and M2
          lassign $cell_via x y boxes
          set own [list [list $x $y [dict create M2 $boxes]]]
          dict set entry kind cell
        }
        if {[llength $own] == 0} {
          dict set entry fault "has no via onto M2 of its own"
          lappend result $entry
          continue
        }
        # the via with the most M2 on it
        set best ""
        foreach via $own {
          lassign $via x y boxes
          set start [dict get $boxes M2]
          set piece [spare_m2_piece [lindex $start 0] [concat $m2 [lrange $start 1 end]]]
          set area [spare_union_area $piece]
          lassign $footprint fx1 fy1 fx2 fy2
          set inside 1
          foreach box $piece {
            lassign $box x1 y1 x2 y2
            if {$x1 < $fx1 || $y1 < $fy1 || $x2 > $fx2 || $y2 > $fy2} {
              set inside 0
            }
          }
          set joined [expr {[llength [lsort -unique $piece]] > [llength $start]}]
          foreach box $up {
            foreach member $piece {
              if {[spare_touch $box $member]} {
                set joined 1
              }
            }
          }
          if {$best eq "" || $area > [lindex $best 2]} {
            set best [list $x $y $area $inside $joined]
          }
        }
        lassign $best x y area inside joined
        dict set entry via [list $x $y]
        dict set entry area $area
        dict set entry inside $inside
        if {$alone && $area < $least} {
          dict set entry fault "has [format %.6f [expr {$area / pow([$block getDbUnitsPerMicron], 2)}]] um2 of M2 on its via, under the least area"
        } elseif {$alone && !$inside} {
          dict set entry fault "has the M2 of its own net outside the group's footprint"
        } elseif {!$alone && !$joined} {
          dict set entry fault "has a via whose M2 joins no other wiring of its net"
        }
        lappend result $entry
      }
    }
  }
  return $result
}
