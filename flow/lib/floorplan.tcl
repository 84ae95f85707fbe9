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
