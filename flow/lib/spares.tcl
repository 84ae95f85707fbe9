# Spare cell groups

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
