# Floorplan helpers

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Snap a length in um up to a whole number of sites or rows
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc site_size {} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} {
      break
    }
  }
  return [list [to_um [$site getWidth]] [to_um [$site getHeight]]]
}

# Instances of one master, sorted by name
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [to_um [$master getWidth]] [to_um [$master getHeight]]]
}

# Signal pins of a macro master, which all escape on its pin edge
proc signal_pin_count {master_name} {
  set count 0
  foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      incr count
    }
  }
  return $count
}

# Place a macro by its lower-left corner in um and fix it there
proc fix_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
  stage_log [format "macro %s at (%.2f, %.2f) %s" [$inst getName] $x $y $orient]
}

# Remove the parts of the rows that a keep-out covers, and the pieces
# left shorter than min_width, which would get no tap cells
proc carve_rows {keepouts min_width} {
  set block [ord::get_db_block]
  set min_dbu [um $min_width]
  set boxes {}
  foreach keepout $keepouts {
    lassign $keepout x1 y1 x2 y2
    lappend boxes [list [um $x1] [um $y1] [um $x2] [um $y2]]
  }
  set kept 0
  set removed 0
  foreach row [$block getRows] {
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set box [$row getBBox]
    set row_x1 [$box xMin]
    set row_x2 [$box xMax]
    set row_y1 [$box yMin]
    set row_y2 [$box yMax]

    # collect the free spans of this row
    set spans [list [list $row_x1 $row_x2]]
    foreach keepout $boxes {
      lassign $keepout x1 y1 x2 y2
      if {$y2 <= $row_y1 || $y1 >= $row_y2} {
        continue
      }
      set next {}
      foreach span $spans {
        lassign $span a b
        if {$x2 <= $a || $x1 >= $b} {
          lappend next $span
          continue
        }
        if {$x1 > $a} {
          lappend next [list $a $x1]
        }
        if {$x2 < $b} {
          lappend next [list $x2 $b]
        }
      }
      set spans $next
    }

    if {[llength $spans] == 1 && [lindex $spans 0] eq [list $row_x1 $row_x2]} {
      incr kept
      continue
    }

    # rebuild the row from its spans, snapped to whole sites
    odb::dbRow_destroy $row
    incr removed
    set piece 0
    foreach span $spans {
      lassign $span a b
      set start [expr {$row_x1 + int(ceil(double($a - $row_x1) / $step)) * $step}]
      set sites [expr {($b - $start) / $step}]
      if {$sites * $step < $min_dbu} {
        continue
      }
      odb::dbRow_create $block ${name}_$piece $site $start $row_y1 $orient HORIZONTAL $sites $step
      incr piece
    }
  }
  stage_log "rows: $kept whole, $removed cut around keep-outs"
}

# Sum of the row area in um2
proc row_area {} {
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set area [expr {$area + [to_um [$box dx]] * [to_um [$box dy]]}]
  }
  return $area
}

# Standard-cell area of the netlist in um2, macros excluded
proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
  return $area
}

# Area of the buffers that placement puts on every signal port
proc port_buffer_area {} {
  lassign [master_size BUFx2_ASAP7_75t_R] width height
  set ports 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND CLOCK}} {
      incr ports
    }
  }
  return [expr {$ports * $width * $height}]
}

# Port names that match a pattern
proc port_names {pattern} {
  set names {}
  foreach port [get_ports -quiet $pattern] {
    lappend names [get_full_name $port]
  }
  return $names
}

# Centre of an instance pin in um
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Row nearest to the point (x, y) in um: distance, nearest point and row
proc nearest_row {x y} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set px [expr {min(max($x, [to_um [$box xMin]]), [to_um [$box xMax]])}]
    set py [expr {min(max($y, [to_um [$box yMin]]), [to_um [$box yMax]])}]
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $py $row]
    }
  }
  return $best
}

# Fix an instance on the free sites of the row nearest to the point (x, y)
proc fix_near {inst x y} {
  set block [ord::get_db_block]
  lassign [nearest_row $x $y] distance px py row
  set box [$row getBBox]
  set step [[$row getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set row_x1 [$box xMin]
  set row_x2 [expr {[$box xMax] - $width}]

  # collect the spans that placed cells take in this row
  set taken {}
  foreach other [$block getInsts] {
    if {[$other getPlacementStatus] in {NONE UNPLACED} || [[$other getMaster] isBlock]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      lappend taken [list [$other_box xMin] [$other_box xMax]]
    }
  }

  # step outwards from the nearest site until the instance fits
  set start [expr {$row_x1 + round(([um $px] - $width / 2 - $row_x1) / double($step)) * $step}]
  for {set offset 0} {$offset < [$box dx]} {incr offset $step} {
    foreach candidate [list [expr {$start + $offset}] [expr {$start - $offset}]] {
      if {$candidate < $row_x1 || $candidate > $row_x2} {
        continue
      }
      set free 1
      foreach span $taken {
        if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
          set free 0
          break
        }
      }
      if {$free} {
        $inst setOrient [$row getOrient]
        $inst setLocation $candidate [$box yMin]
        $inst setPlacementStatus FIRM
        stage_log [format "fixed %s at (%.2f, %.2f), %.1f um from (%.2f, %.2f)" [$inst getName] \
          [to_um $candidate] [to_um [$box yMin]] [expr {$distance + [to_um $offset]}] $x $y]
        return
      }
    }
  }
  error "no free site for [$inst getName] in [$row getName]"
}

# Keep instances in a region of width by height um on the row nearest to
# the point (x, y)
proc keep_near {insts name x y width height} {
  lassign [site_size] site_width row_height
  lassign [nearest_row $x $y] distance px py row
  set row_box [$row getBBox]
  set box_x1 [expr {min(max($px - $width / 2, [to_um [$row_box xMin]]), [to_um [$row_box xMax]] - $width)}]
  set box_y1 [expr {floor(($py - $height / 2) / $row_height) * $row_height}]
  set box_x2 [expr {$box_x1 + $width}]
  set box_y2 [expr {$box_y1 + [snap_up $height $row_height]}]
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [um $box_x1] [um $box_y1] [um $box_x2] [um $box_y2]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  stage_log [format "region %s: %d cells in (%.2f, %.2f) to (%.2f, %.2f)" $name [llength $insts] \
    $box_x1 $box_y1 $box_x2 $box_y2]
}

# Fix a register and the inverters on its QN output beside the point
# (x, y), since the kit's flops have no Q and the inverter carries the value
proc fix_register {inst x y} {
  fix_near $inst $x $y
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    set load [$iterm getInst]
    if {$load ne $inst && [string match INV* [[$load getMaster] getName]]} {
      fix_near $load $x $y
    }
  }
}
