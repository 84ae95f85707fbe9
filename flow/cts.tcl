# Clock tree stage

source [file dirname [info script]]/lib/flow.tcl
source $flow_dir/lib/floorplan.tcl
source $flow_dir/../scripts/corners.tcl
source $flow_dir/../scripts/clock_tree.tcl
set level $::env(LEVEL)
set out $::env(STAGE_OUT)

# Read the placed design at both corners
source $flow_dir/$level/setup.tcl
source $flow_dir/$level/clock.tcl
read_corner_libraries
load_stage $::env(STAGE_IN)
hook post_read
hook pre_repair

# Take the SRAM clock pins off the clock, since the tree builder would give
# them a tree of their own that arrives far earlier than the registers'.
# A hardened partition's clock pin stays on as a sink, which the tree
# builder balances by the latency of the partition's own tree in its view.
if {![info exists clock_partitions]} {
  set clock_partitions {}
}
lassign [split_partition_clocks [macro_clock_pins] $clock_partitions] partition_clocks macro_clocks
set macro_clocks [disconnect_macro_clocks $macro_clocks]

# Build the tree, with its wires estimated on the layer where it is routed
set_wire_rc -clock -layer $clock_wire_layer
if {![info exists clock_tree_options]} {
  set clock_tree_options {}
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_slew $clock_max_slew -max_skew $clock_max_skew -sink_clustering_size $clock_sink_cluster \
  {*}$clock_tree_options
set macro_gates [connect_macro_clocks $macro_clocks $clock_macro_buffer]
detailed_placement
global_connect

# Feed each macro clock gate from the level that puts its macro at the
# registers' depth, then even out the tree with the SRAM clock pins on it
read_mode_constraints func
estimate_parasitics -placement
balance_macro_gates $macro_gates
repair_clock_tree -max_skew $clock_max_skew -max_slew $clock_max_slew
log_macro_gate_feeds $macro_gates

# Put each hardened partition's registers at the top's own registers' depth
if {[llength $partition_clocks] > 0} {
  balance_partition_pins $partition_clocks $partition_clock_reach
  detailed_placement
}

# Time the ports against the built tree
estimate_parasitics -placement
report_corner_timing tree

# Repair limits in the functional mode
repair_design
detailed_placement

# Repair hold in the shift mode first. Its setup has over 2 ns in hand, so
# this repair slows port buffers and gates that functional setup needs, and
# the functional repairs must come after it to take that back.
read_mode_constraints shift
estimate_parasitics -placement
hold_delay_cells use
repair_timing -hold -hold_margin $hold_margin

# Repair setup, then hold, in the functional mode. The hold delay cells are
# barred from setup repair, which otherwise takes them as the smallest
# port buffers.
read_mode_constraints func
estimate_parasitics -placement
hold_delay_cells bar
repair_timing -setup
hold_delay_cells use
repair_timing -hold -hold_margin $hold_margin
hold_delay_cells bar
detailed_placement
check_placement -verbose

# Report the shift mode's hold, then both corners in the functional mode
read_mode_constraints shift
estimate_parasitics -placement
report_corner_timing cts_shift
read_mode_constraints func
estimate_parasitics -placement
report_corner_timing cts
set broken [report_clock_tree clk $out/cts.clock.rpt $clock_insertion_limit $clock_skew_limit]
report_stage cts
save_stage cts
if {$broken > 0} {
  stage_log "clock tree misses its limits"
}
