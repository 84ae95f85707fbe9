# Floorplan stage

source [file dirname [info script]]/lib/flow.tcl
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/scan.tcl
set level $::env(LEVEL)

# Read the netlist
read_libraries
read_verilog $::env(STAGE_IN)
link_design $level
read_constraints
hook post_read

# Hold the nets that a metal-only change cuts, so that no repair buffers,
# removes or rebuilds them
foreach pattern $::env(KEPT_NETS) {
  foreach net [get_nets $pattern] {
    set_dont_touch $net
    stage_log "held net [get_full_name $net]"
  }
}
source $flow_dir/$level/setup.tcl

# Swap in the scan flops first, so that the outline is sized for them
swap_scan_flops

source $flow_dir/$level/floorplan.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

report_stage floorplan
save_stage floorplan
