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

# Size each pin channel from the nets that escape into it. Both macros of a
# pair turn their M4 pins on M3 or M5 inside the channel, so the channel
# needs a vertical track on one of those layers for each net.
set tracks_per_um [expr {1.0 / 0.036 + 1.0 / 0.048}]
set pairs {}
foreach insts [list $prefix $splitter $counter] {
  set master [[[lindex $insts 0] getMaster] getName]
  set nets [expr {2 * [signal_pin_count $master]}]
  set channel [snap_up [expr {$nets / ($tracks_per_um * $channel_track_use)}] $site_width]
  lassign [master_size $master] macro_width macro_height
  lappend pairs [list $insts $macro_width $macro_height $channel]
  stage_log [format "pair %s: %d nets, channel %.2f um" $master $nets $channel]
}

# Lay the pairs west to east in the order of the lookup, prefix first, each
# pair with its pin edges facing across the channel and its backs touching
# the next pair's halo
set x 0.0
set macro_row {}
set keepouts {}
foreach pair $pairs {
  lassign $pair insts macro_width macro_height channel
  set left $x
  set right [expr {$x + $macro_width + $channel}]
  lappend macro_row [list [lindex $insts 0] $left MY]
  lappend macro_row [list [lindex $insts 1] $right R0]
  set x [expr {$right + $macro_width}]
  set top [snap_up [expr {$macro_height + $macro_halo}] $row_height]
  lappend keepouts [list [expr {$left - $macro_halo}] 0.0 [expr {$x + $macro_halo}] $top]
  set x [expr {$x + 2 * $macro_halo}]
}
set row_end [expr {$x - $macro_halo}]

# Size the lane: its width is the macro row and the east strip for the slot
# FIFOs, and its height gives the rows the area for the target utilization
set width [snap_up [expr {$row_end + $east_strip}] $site_width]
set excluded 0.0
foreach keepout $keepouts {
  lassign $keepout x1 y1 x2 y2
  set excluded [expr {$excluded + (min($x2, $width) - max($x1, 0.0)) * ($y2 - $y1)}]
}
set needed [expr {[standard_cell_area] * $repair_allowance / $target_utilization}]
set height [snap_up [expr {($needed + $excluded) / $width}] $row_height]
stage_log [format "lane %.2f x %.2f um for %.0f um2 of rows" $width $height $needed]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $platform/openRoad/make_tracks.tcl

foreach macro $macro_row {
  lassign $macro inst x orient
  fix_macro $inst $x 0.0 $orient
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

# Place the pins: the input slice on the west edge above the macro row,
# where the pins enter the rows directly, and all else on the east edge.
# The pair buses keep their bit order, so that the top's buses to the
# scatter partition don't cross.
set band_low [lindex [lindex $keepouts 0] 3]
set west_pins [port_names in_*]
set east_pins {}
foreach name [port_names *] {
  if {[lsearch -exact $west_pins $name] < 0} {
    lappend east_pins $name
  }
}
set_io_pin_constraint -pin_names $west_pins -region left:$band_low-$height
set_io_pin_constraint -pin_names $east_pins -region right:*
set_io_pin_constraint -pin_names [lsort -dictionary [port_names in_data*]] -group -order
set_io_pin_constraint -pin_names [lsort -dictionary [port_names out_entry*]] -group -order
place_pins -hor_layers M4 -ver_layers M5 -min_distance $pin_min_distance
