# Scatter partition floorplan

lassign [site_size] site_width row_height

# Size the outline for the target utilization, counting the port buffers
# that placement adds. The partition is taller than wide, so that its west
# and east edges hold the eight entry buses and the four write ports.
set needed [expr {([standard_cell_area] + [port_buffer_area]) * $repair_allowance / $target_utilization}]
set width [snap_up [expr {sqrt($needed / $aspect)}] $site_width]
set height [snap_up [expr {$needed / $width}] $row_height]
stage_log [format "scatter %.2f x %.2f um for %.0f um2 of rows" $width $height $needed]

# Keep one row height free along the north and south edges. The M5 straps
# reach 0.023 um past the outermost rails, and at the outline that put their
# ends, and the abstract's obstructions, over the entry pins on those edges.
set edge_margin $row_height
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width [expr {$height + 2 * $edge_margin}]] \
  -core_area [list 0 $edge_margin $width [expr {$height + $edge_margin}]]
source $platform/openRoad/make_tracks.tcl

# Insert tap and end cells
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Build the grid: rails on M1 and M2, straps on M5 and M6, and the
# partition's supply pins on M6 for the top
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name scatter -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid scatter -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid scatter -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid scatter -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid scatter -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_connect -grid scatter -layers {M1 M2}
add_pdn_connect -grid scatter -layers {M2 M5}
add_pdn_connect -grid scatter -layers {M5 M6}
pdngen

# Place the pins by the lane that drives them: lane 0's slots on the north
# edge, lane 3's on the south edge and lanes 1 and 2 on the west edge, so
# that the outer lanes' buses reach the partition over the open rows north
# and south of it instead of all falling through the one channel beside it.
# Clock, reset and scan stay on the west edge, write ports on the east edge
# and the status to the top on the north edge. The west buses keep their
# bit order. The north and south buses can't, because a group must sit on
# one layer without a gap, and the M5 straps cut the north and south edges
# every 5.4 um.
set slots [llength [port_names in_valid*]]
set entry_bits [expr {[llength [port_names in_entry*]] / $slots}]
set slot_pins [dict create]
foreach port [lsort -dictionary [concat [port_names in_entry*] [port_names in_valid*] [port_names in_credit*]]] {
  regexp {\[([0-9]+)\]$} $port -> bit
  set slot [expr {[string match in_entry* $port] ? $bit / $entry_bits : $bit}]
  dict lappend slot_pins $slot $port
}
set north_entries [concat [dict get $slot_pins 0] [dict get $slot_pins 1]]
set west_entries {}
for {set slot [expr {$slots - 3}]} {$slot >= 2} {incr slot -1} {
  set west_entries [concat $west_entries [dict get $slot_pins $slot]]
}
set south_entries [concat [dict get $slot_pins [expr {$slots - 2}]] [dict get $slot_pins [expr {$slots - 1}]]]
set west_pins [concat $west_entries [port_names clk] [port_names rst_n] [port_names test_mode] [port_names scan_*]]
set east_pins [port_names wr_*]
set north_pins [concat [port_names credit_error*] [port_names drained]]
set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins -region right:*
set_io_pin_constraint -pin_names $north_pins -region top:*
set_io_pin_constraint -pin_names $north_entries -region top:*
set_io_pin_constraint -pin_names $south_entries -region bottom:*
set_io_pin_constraint -pin_names $west_entries -group -order
foreach bus {wr_data wr_index} {
  set_io_pin_constraint -pin_names [lsort -dictionary [port_names $bus*]] -group -order
}
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance $pin_min_distance
