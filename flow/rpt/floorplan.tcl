# Top floorplan

lassign [site_size] site_width row_height

# Find the partitions, the lanes in order of their index
set lanes {}
foreach inst [instances_of rpt_lane] {
  regexp {\[([0-9]+)} [$inst getName] -> index
  lappend lanes [list $index $inst]
}
set lanes [lsort -integer -index 0 $lanes]
set scatter [lindex [instances_of rpt_scatter] 0]
if {[llength $lanes] != 4 || $scatter eq ""} {
  error "expected four lanes and a scatter partition"
}
lassign [master_size rpt_lane] lane_width lane_height
lassign [master_size rpt_scatter] scatter_width scatter_height

# Size the die: the lane column and the scatter partition side by side
# across one channel, and a height for the plan's aspect, which also holds
# the four lanes and their three channels. The inset along each edge holds
# a band of rows, so that the port buffers stand beside their pins.
set width [snap_up [expr {2 * $edge_inset + $lane_width + $channel + $scatter_width}] $site_width]
set column [expr {4 * $lane_height + 3 * $channel}]
set height [snap_up [expr {max($aspect * $width, $column + 2 * $edge_inset)}] $row_height]
stage_log [format "die %.2f x %.2f um, lane column %.2f um tall" $width $height $column]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $platform/openRoad/make_tracks.tcl

# Place a partition near (x, y) and fix it, then return its corner. The
# macro placer moves it by up to one track, so that every pin of the
# partition lies on a routing track of its layer, which the router needs to
# reach it.
proc place_partition {inst x y orient} {
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  stage_log [format "partition %s at (%.3f, %.3f) %s" [$inst getName] [to_um $x] [to_um $y] $orient]
  return [list [to_um $x] [to_um $y]]
}

# Stack the lanes in the west column, lane 0 at the north, centred on the
# die's middle channel, every second lane mirrored so that lanes 1 and 2
# turn their cell rows towards the clock trunk in the middle channel
set lane_x [snap_up $edge_inset $site_width]
set column_top [expr {($height + $column) / 2}]
set top_lane_y [expr {floor(($column_top - $lane_height) / $row_height) * $row_height}]

# Step from lane to lane by whole rows, so that every channel between them
# stays at or under its width
set lane_pitch [expr {floor(($lane_height + $channel) / $row_height) * $row_height}]
set keepouts {}
foreach entry $lanes {
  lassign $entry index inst
  set y [expr {$top_lane_y - $index * $lane_pitch}]
  lassign [place_partition $inst $lane_x $y [expr {$index % 2 ? "MX" : "R0"}]] x y
  lappend keepouts [list [expr {$x - $partition_halo}] [expr {$y - $partition_halo}] \
    [expr {$x + $lane_width + $partition_halo}] [expr {$y + $lane_height + $partition_halo}]]
}

# Centre the scatter partition on the east edge, so that its write ports
# face the die edge. Its entry pins face the lanes that drive them, lane 0
# on its north edge, lanes 1 and 2 on its west edge and lane 3 on its south
# edge, so the outer lanes' buses run over the open rows north and south of
# it rather than along the channel beside it.
set scatter_x [expr {floor(($width - $edge_inset - $scatter_width) / $site_width) * $site_width}]
set scatter_y [expr {floor(($height - $scatter_height) / 2 / $row_height) * $row_height}]
lassign [place_partition $scatter $scatter_x $scatter_y R0] scatter_x scatter_y
lappend keepouts [list [expr {$scatter_x - $partition_halo}] [expr {$scatter_y - $partition_halo}] \
  [expr {$scatter_x + $scatter_width + $partition_halo}] [expr {$scatter_y + $scatter_height + $partition_halo}]]
carve_rows $keepouts $min_row_width

# Keep the prefix-sum engine and the response queue together in a square
# region at the north-east corner, under the response pins. Without it,
# placement stretches them along the lanes' east edges towards the lanes'
# table and response pins, and their own adders and read multiplexers span
# 100 um and more. At the north-west corner of the east column the region
# took the rows beside lane 0's east pins, and lane 0's buses to the
# scatter partition and its hold register missed by 100 ps and more.
set block [ord::get_db_block]
set members {}
foreach inst [$block getInsts] {
  foreach unit $north_units {
    if {[string match $unit.* [$inst getName]]} {
      lappend members $inst
    }
  }
}
set unit_area 0.0
foreach inst $members {
  set master [$inst getMaster]
  set unit_area [expr {$unit_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}
set side [snap_up [expr {sqrt($unit_area * $region_allowance / $region_density)}] $row_height]
set region_x [expr {$width - $side}]
set north [odb::dbRegion_create $block top_control]
odb::dbBox_create $north [um $region_x] [um [expr {$height - $side}]] [um [expr {$region_x + $side}]] [um $height]
$north setRegionType INCLUSIVE
set group [odb::dbGroup_create $north top_control]
foreach inst $members {
  $group addInst $inst
}
stage_log [format "region top_control: %d cells of %s, %.0f um2, %.1f um square" [llength $members] $north_units $unit_area $side]

# Insert tap and end cells on the top's own rows
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Place the bump array: a checkerboard of VDD and VSS on a 40 um grid,
# centred on the die, at least 15 um inside its edges
set bump_pitch 40.0
set bump_columns [expr {int(floor(($width - 30.0) / $bump_pitch)) + 1}]
set bump_rows [expr {int(floor(($height - 30.0) / $bump_pitch)) + 1}]
set bump_x0 [expr {floor(($width - $bump_pitch * ($bump_columns - 1)) / 2 / 0.08) * 0.08}]
set bump_y0 [expr {floor(($height - $bump_pitch * ($bump_rows - 1)) / 2 / 0.08) * 0.08}]
stage_log [format "bumps: %d x %d from (%.2f, %.2f)" $bump_columns $bump_rows $bump_x0 $bump_y0]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the top's grid. M9 and M8 are as dense as their spacing rule allows,
# 2.0 um straps 1.0 um apart, so that the current spreads from each bump's
# pad with little drop. M7 and M6 bring it down to the top's own M5 straps
# and rails, and to the scatter partition's M6 pins.
define_pdn_grid -name top -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.544 -spacing 0.456 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.456 -pitch 10.0 -offset 2.0
set strap_offset_x [expr {fmod($bump_x0 - ($mesh_width + $mesh_spacing) / 2, $mesh_pitch)}]
set strap_offset_y [expr {fmod($bump_y0 - ($mesh_width + $mesh_spacing) / 2, $mesh_pitch)}]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $strap_offset_y -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $strap_offset_x -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Feed each lane where sign-off loads it, on the centre line of its M5 pin
# straps. A VDD strap of M6 runs on the line and a VSS strap on each side of
# it, and M7 pairs stand over the lane's own pin pairs, so that the current
# comes down from M8 to the line through via stacks with almost no lateral
# run. Further M6 pairs every 10 um feed the rest of the straps' length.
# Offsets give a strap's centre from the lane's lower left corner.
set line [expr {$lane_height / 2}]
set line_vss_offset [expr {$line_vdd_width / 2 + 0.2 + 0.272}]
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells rpt_lane -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
add_pdn_stripe -grid lanes -layer M6 -width $line_vdd_width -nets VDD -number_of_straps 1 -pitch 10.0 -offset $line
foreach side {-1 1} {
  add_pdn_stripe -grid lanes -layer M6 -width 0.544 -nets VSS -number_of_straps 1 -pitch 10.0 \
    -offset [expr {$line + $side * $line_vss_offset}]
}
add_pdn_stripe -grid lanes -layer M6 -width 0.544 -spacing 0.456 -number_of_straps 4 -pitch 10.0 \
  -offset [expr {$line - 40.5}]
add_pdn_stripe -grid lanes -layer M6 -width 0.544 -spacing 0.456 -number_of_straps 4 -pitch 10.0 \
  -offset [expr {$line + 9.5}]
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.072 -pitch 5.4 -offset [expr {$lane_vdd_pin_x - 0.616}]
add_pdn_connect -grid lanes -layers {M5 M6}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lanes -layers {M7 M8}

# Join the scatter partition at its M6 pins from M7
define_pdn_grid -name scatter -voltage_domains CORE -macro -cells rpt_scatter -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
add_pdn_connect -grid scatter -layers {M6 M7} -cut_pitch 0.078
pdngen

# Write the bumps' feed points for the drop analysis of sign-off: each bump's
# pad, 16 um across, joins every M9 strap of its own net that runs under it,
# so the points lie on those straps every 2 um along the pad
set block [ord::get_db_block]
set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend straps $net [list [to_um [$box xMin]] [to_um [$box xMax]]]
      }
    }
  }
}
set pad_half [expr {$bump_pad / 2}]
set sources {VDD {} VSS {}}
for {set i 0} {$i < $bump_columns} {incr i} {
  for {set j 0} {$j < $bump_rows} {incr j} {
    set x [expr {$bump_x0 + $bump_pitch * $i}]
    set y [expr {$bump_y0 + $bump_pitch * $j}]
    set net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
    set fed 0
    foreach strap [lsort -unique [dict get $straps $net]] {
      lassign $strap x1 x2
      if {$x1 < $x - $pad_half || $x2 > $x + $pad_half} {
        continue
      }
      set centre [expr {($x1 + $x2) / 2}]
      for {set dy [expr {1.0 - $pad_half}]} {$dy < $pad_half} {set dy [expr {$dy + 2.0}]} {
        dict lappend sources $net [format {["M9", %.3f, %.2f]} $centre [expr {$y + $dy}]]
      }
      incr fed
    }
    if {$fed == 0} {
      error [format "bump at (%.2f, %.2f) has no %s strap under its pad" $x $y $net]
    }
  }
}
set file [open $::env(STAGE_OUT)/power_sources.toml w]
puts $file "\[power\]"
foreach net {VDD VSS} {
  puts $file "sources.$net = \[[join [dict get $sources $net] {, }]\]"
  stage_log [format "power sources: %d points on %s" [llength [dict get $sources $net]] $net]
}
close $file

set middle [expr {$height / 2}]

# Place the stream and write port pins level with the partition pins that
# they feed, on the die edges, so that each wire runs straight across the inset
proc align_pin {port x layer} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set box [$iterm getBBox]
      set y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
      place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size {0.4 0.024} -force_to_die_boundary
      return 1
    }
  }
  return 0
}
set aligned 0
foreach port [concat [port_names in_data*] [port_names in_keep*]] {
  incr aligned [align_pin $port 0.0 M4]
}
foreach port [concat [port_names wr_*]] {
  incr aligned [align_pin $port $width M4]
}
stage_log "pins: $aligned aligned with partition pins"

# Place the other pins by edge: the stream's controls, clocks and reset at
# mid-height on the west edge, responses on the north edge over the east
# column, and the test pins on the south edge
set east_column [expr {$lane_x + $lane_width + $channel}]
set middle_low [expr {$middle - $channel}]
set middle_high [expr {$middle + $channel}]
set_io_pin_constraint -pin_names [concat [port_names in_valid] [port_names in_cfg] [port_names in_ready] \
  [port_names clk] [port_names test_clk] [port_names rst_n]] -region left:$middle_low-$middle_high
set_io_pin_constraint -pin_names [port_names rsp_*] -region top:$east_column-$width
set_io_pin_constraint -pin_names [concat [port_names test_mode] [port_names scan_*]] -region bottom:*
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance $pin_min_distance

# Fix the clock root's named cells beside the clk pin. Left free, placement
# moved the multiplexer 28 um down the edge, and its AO22x1 then drove the
# wire to the tree's root buffer.
set box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set clock_y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
foreach inst [$block getInsts] {
  if {[string match u_clock_mux.* [$inst getName]]} {
    fix_near $inst 0.0 $clock_y
    set_dont_touch [get_cells [$inst getName]]
  }
}

# Fix each lane's copies of the hold and in_ready registers beside the lane
# pins that they drive, and the in_ready register beside its port, each with
# its output inverter. The lane spends 570 ps behind its hold pin, so only a
# short wire fits in front of it. The database keeps the escapes of the
# netlist's names.
set box [lindex [[lindex [[$block findBTerm in_ready] getBPins] 0] getBoxes] 0]
set ready_x [to_um [$box xMin]]
set ready_y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
set anchored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_hold\.hold_q\\?\[([0-9]+)} $name -> index]} {
    fix_register $inst {*}[pin_center [[lindex $lanes $index 1] findITerm hold]]
    incr anchored
  } elseif {[regexp {^u_hold\.in_ready_q_lane\\?\[([0-9]+)} $name -> index]} {
    fix_register $inst {*}[pin_center [[lindex $lanes $index 1] findITerm in_ready]]
    incr anchored
  } elseif {[regexp {^u_hold\.in_ready_q} $name]} {
    fix_register $inst $ready_x $ready_y
    incr anchored
  }
}
if {$anchored != 2 * [llength $lanes] + 1} {
  error "found $anchored of the [expr {2 * [llength $lanes] + 1}] hold and in_ready registers"
}

# Keep the command decoder and the rest of the hold logic together at the
# east end of the middle channel, level with the middle of the lanes' record
# and full_soon pins. Left free, placement spread their few cells over the
# whole die, and stop crossed it twice.
set control {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {([string match u_command.* $name] || [string match u_hold.* $name]) && [$inst getPlacementStatus] ne "FIRM"} {
    lappend control $inst
  }
}
if {[llength $control] == 0} {
  error "no cells of u_command or u_hold to keep together"
}
set control_area 0.0
foreach inst $control {
  set master [$inst getMaster]
  set control_area [expr {$control_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}
set control_height [expr {$channel - 2 * $partition_halo}]
set control_width [snap_up [expr {$control_area * $region_allowance / $region_density / $control_height}] $site_width]
keep_near $control control [expr {$lane_x + $lane_width}] $middle $control_width $control_height
