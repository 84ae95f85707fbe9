# Lane floorplan

lassign [site_size] site_width row_height

# Find the tables' macros, one of each per slot
set prefix [instances_of fakeram_256x64]
set splitter [instances_of fakeram7_64x256]
set counter [instances_of fakeregfile_128x64]
foreach {kind insts} [list prefix $prefix splitter $splitter counter $counter] {
  if {[llength $insts] != 2} {
    error "expected two $kind macros, found [llength $insts]"
  }
}

# Pair each slot's prefix table with its own splitter table, and the two
# counter tables with each other. A channel that took both splitters would
# carry about 1,040 nets out of one mouth, which the rows above it can't
# spread; this way no channel takes more than one splitter.
set pairs [list \
  [list [lindex $prefix 0] [lindex $splitter 0]] \
  [list [lindex $prefix 1] [lindex $splitter 1]] \
  $counter]

# Count the routing tracks per um: M3 and M5 run up the channels, M2 and M4
# run across the rows. M2 has a track on every row edge that the rails take.
proc tracks_per_um {layer} {
  return [expr {1.0 / [to_um [[[ord::get_db_tech] findLayer $layer] getPitch]]}]
}
set vertical_tracks [expr {[tracks_per_um M3] + [tracks_per_um M5]}]
set horizontal_tracks [expr {$m2_tracks_per_row / $row_height + [tracks_per_um M4]}]
stage_log [format "tracks per um: %.1f up the channels, %.1f across the rows" $vertical_tracks $horizontal_tracks]

# Size each channel from the nets that escape into it from both macros
proc escaping_nets {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      incr count
    }
  }
  return $count
}

# Keep rows out of each halo, out of the channel up to the taller macro, and
# out of the channel's mouth, where the escaping nets turn into the rows
proc pair_keepouts {left_box right_box mouth_height} {
  global macro_halo row_height
  lassign $left_box left_x1 left_y1 left_x2 left_y2
  lassign $right_box right_x1 right_y1 right_x2 right_y2
  set left_top [snap_up [expr {$left_y2 + $macro_halo}] $row_height]
  set right_top [snap_up [expr {$right_y2 + $macro_halo}] $row_height]
  set channel_top [expr {max($left_top, $right_top)}]
  set mouth_top [snap_up [expr {$channel_top + $mouth_height}] $row_height]
  return [list \
    [list [expr {$left_x1 - $macro_halo}] 0.0 $left_x2 $left_top] \
    [list $left_x2 0.0 $right_x1 $mouth_top] \
    [list $right_x1 0.0 [expr {$right_x2 + $macro_halo}] $right_top]]
}

# Give each mouth the height in which the channel's nets can turn, half of
# them each way, on free M2 and M4 tracks
proc mouth_height {nets} {
  global horizontal_tracks crossing_track_use
  return [expr {$nets / 2.0 / ($horizontal_tracks * $crossing_track_use)}]
}

# Lay the pairs west to east in the order of the lookup. Each pair turns its
# pin edges towards each other (left macro MY, right macro R0), and its back
# stands two halos from the next pair's back.
set x 0.0
set macro_row {}
set keepouts {}
set macro_top 0.0
foreach pair $pairs {
  lassign $pair left_inst right_inst
  lassign [master_size [[$left_inst getMaster] getName]] left_width left_height
  lassign [master_size [[$right_inst getMaster] getName]] right_width right_height
  set nets [expr {[escaping_nets $left_inst] + [escaping_nets $right_inst]}]
  set channel [snap_up [expr {$nets / ($vertical_tracks * $channel_track_use)}] $site_width]
  set mouth [mouth_height $nets]

  set channel_left [expr {$x + $left_width}]
  set channel_right [expr {$channel_left + $channel}]
  set right_end [expr {$channel_right + $right_width}]
  lappend macro_row [list $left_inst $x MY $right_inst $channel_right R0 $mouth]
  stage_log [format "channel %.2f to %.2f um: %d nets, %.2f um wide, mouth %.2f um" \
    $channel_left $channel_right $nets $channel $mouth]

  set boxes [pair_keepouts [list $x 0.0 $channel_left $left_height] \
    [list $channel_right 0.0 $right_end $right_height] $mouth]
  lappend keepouts {*}$boxes
  set macro_top [expr {max($macro_top, [lindex $boxes 0 3], [lindex $boxes 2 3])}]
  set east_top [lindex $boxes 2 3]
  set x [expr {$right_end + 2 * $macro_halo}]
}
set row_end [expr {$x - $macro_halo}]

# Give the rows above the macro row enough height for the nets that cross
# the lane, since only M2 and M4 cross it and only above the macros
set rows_above [expr {$crossing_nets / ($horizontal_tracks * $crossing_track_use)}]
set min_height [snap_up [expr {$macro_top + $rows_above}] $row_height]
stage_log [format "%d crossing nets need %.2f um of rows above the macro row" $crossing_nets $rows_above]

# Row area left on a lane of the given size once the keep-outs are carved,
# without the pieces too short for taps, as carve_rows leaves it
proc free_row_area {width height keepouts} {
  global row_height min_row_width
  set area 0.0
  for {set y 0.0} {$y + $row_height <= $height + 1e-6} {set y [expr {$y + $row_height}]} {
    set spans [list [list 0.0 $width]]
    foreach keepout $keepouts {
      lassign $keepout x1 y1 x2 y2
      if {$y2 <= $y + 1e-6 || $y1 >= $y + $row_height - 1e-6} {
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
    foreach span $spans {
      lassign $span a b
      if {$b - $a >= $min_row_width} {
        set area [expr {$area + ($b - $a) * $row_height}]
      }
    }
  }
  return $area
}

# Size the lane: the macro row takes the whole width, and the height is the
# least number of rows that gives the area for the target utilization,
# unless the crossing nets need more
set width [snap_up $row_end $site_width]
set needed [expr {[standard_cell_area] * $repair_allowance / $target_utilization}]
set height $macro_top
while {[free_row_area $width $height $keepouts] < $needed} {
  set height [expr {$height + $row_height}]
}
if {$height < $min_height} {
  stage_log [format "height %.2f um raised to %.2f um for the crossing nets" $height $min_height]
  set height $min_height
}
stage_log [format "lane %.2f x %.2f um, %.0f um2 of rows needed" $width $height $needed]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $platform/openRoad/make_tracks.tcl

# Nudge a macro by whole nanometres, towards its channel, until an M3 track
# runs through its pins and no M5 track crosses them or the 10 nm behind
# them. An M5 via there pushes the M4 landing into the end of the macro's
# supply rail, which left spacing violations all along the pin edge of a
# counter macro.
proc track_near {x1 x2 layer} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [$grid getGridPatternX 0] origin count step
  set first [expr {int(ceil(double([um $x1] - $origin) / $step))}]
  return [expr {$origin + $first * $step <= [um $x2]}]
}
proc aligned_x {inst x orient} {
  set master [$inst getMaster]
  set width [to_um [$master getWidth]]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set pin [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      break
    }
  }
  set pin_width [to_um [expr {[$pin xMax] - [$pin xMin]}]]
  set direction [expr {$orient eq "MY" ? 1 : -1}]
  for {set step 0} {$step < 144} {incr step} {
    set shifted [expr {$x + $direction * $step * 0.001}]
    set pin_x1 [expr {$orient eq "MY" ? $shifted + $width - $pin_width : $shifted}]
    set pin_x2 [expr {$pin_x1 + $pin_width}]
    set inner_x1 [expr {$orient eq "MY" ? $pin_x1 - 0.010 : $pin_x1 + 0.004}]
    set inner_x2 [expr {$orient eq "MY" ? $pin_x2 - 0.004 : $pin_x2 + 0.010}]
    if {[track_near [expr {$pin_x1 + 0.004}] [expr {$pin_x2 - 0.004}] M3]
        && ![track_near $inner_x1 $inner_x2 M5]} {
      return $shifted
    }
  }
  error "no track alignment for [$inst getName]"
}

# Place the macros and carve the rows around where they landed
proc placed_box {inst} {
  set box [$inst getBBox]
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}
set keepouts {}
foreach pair $macro_row {
  lassign $pair left_inst left_x left_orient right_inst right_x right_orient mouth
  foreach {inst x orient} [list $left_inst $left_x $left_orient $right_inst $right_x $right_orient] {
    set x [aligned_x $inst $x $orient]
    place_macro -macro_name [$inst getName] -location [list $x 0.0] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    stage_log [format "macro %s at (%.3f, 0.00) %s" [$inst getName] $x $orient]
  }
  lappend keepouts {*}[pair_keepouts [placed_box $left_inst] [placed_box $right_inst] $mouth]
}
carve_rows $keepouts $min_row_width

# Insert tap and end cells on the carved rows
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Build the grid: rails on M1 and M2, straps on M5 that also cross the
# macros' M4 supply pins, and the lane's supply pins on M5 for the top
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name lane -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
define_pdn_grid -name lane_macros -voltage_domains CORE -macro -default -halo {0 0 0 0}
add_pdn_connect -grid lane_macros -layers {M4 M5}
pdngen

# Place the pins: the input slice on the west edge above the macro row and
# all else on the east edge above the counter pair, where the pins enter the
# rows directly. The pair buses keep their bit order, so that the top's
# buses to the scatter partition don't cross.
set west_pins [port_names in_*]
set east_pins {}
foreach name [port_names *] {
  if {[lsearch -exact $west_pins $name] < 0} {
    lappend east_pins $name
  }
}
set_io_pin_constraint -pin_names $west_pins -region left:$macro_top-$height
set_io_pin_constraint -pin_names $east_pins -region right:$east_top-$height
set_io_pin_constraint -pin_names [lsort -dictionary [port_names in_data*]] -group -order
set_io_pin_constraint -pin_names [lsort -dictionary [port_names out_entry*]] -group -order
place_pins -hor_layers M4 -ver_layers M5 -min_distance $pin_min_distance
