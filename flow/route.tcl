# Routing stage

source [file dirname [info script]]/lib/flow.tcl
source $flow_dir/lib/floorplan.tcl
source $flow_dir/../scripts/corners.tcl
set level $::env(LEVEL)
set out $::env(STAGE_OUT)

# Read the design with its tree at both corners
source $flow_dir/$level/setup.tcl
source $flow_dir/$level/clock.tcl
read_corner_libraries
stage_log "reading $::env(STAGE_IN)"
read_db $::env(STAGE_IN)
read_mode_constraints func
hook post_read
hook pre_repair

# Route signals from M2 up, never on M1, and the clock on its own layers
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
set_global_routing_layer_adjustment $signal_layers 0.25
set_global_routing_layer_adjustment M3 0.05
set_global_routing_layer_adjustment M5 0.05

# Route globally and keep the congestion map, which detailed routing must not
# be started without
set routed [catch {global_route -congestion_iterations 100 \
  -congestion_report_file $out/congestion.rpt -verbose} message]
if {$routed != 0} {
  stage_log "global route failed: $message"
  exit 1
}
estimate_parasitics -global_routing
report_corner_timing global

# Repair on the global routes in the same order as at the clock tree, the
# shift mode's hold first, with the hold delay cells kept out of setup repair
global_route -start_incremental
repair_design
read_mode_constraints shift
estimate_parasitics -global_routing
hold_delay_cells use
repair_timing -hold -hold_margin $hold_margin
read_mode_constraints func
estimate_parasitics -global_routing
hold_delay_cells bar
repair_timing -setup
hold_delay_cells use
repair_timing -hold -hold_margin $hold_margin
hold_delay_cells bar
detailed_placement
global_route -end_incremental
check_placement -verbose
read_mode_constraints shift
estimate_parasitics -global_routing
report_corner_timing repaired_shift
read_mode_constraints func
estimate_parasitics -global_routing
report_corner_timing repaired

# Route in detail
detailed_route -output_drc $out/route.drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
set violations [router_violations $out/route.drc.rpt]
stage_log "router violations: $violations"

# Route once more from the standing wires where violations are left, which
# a further call may still close
if {$violations != 0} {
  detailed_route -output_drc $out/route.drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
  set violations [router_violations $out/route.drc.rpt]
}

# Where the router keeps laying the same faulty access, as beside an SRAM
# pin whose patch it puts onto the SRAM's supply pin, take up the wires of
# the signal nets named in the violations and route them anew from their
# global routes, at most twice
proc reroute_violating_nets {report} {
  set block [ord::get_db_block]
  set names {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    foreach source [regexp -all -inline {net:\S+} $line] {
      set net [$block findNet [string range $source 4 end]]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set names [$net getName] $net
      }
    }
  }
  close $file
  if {[dict size $names] == 0} {
    return 0
  }
  global_route -start_incremental
  dict for {name net} $names {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  stage_log "rerouting [dict size $names] nets named in the violations: [join [dict keys $names] {, }]"
  return [dict size $names]
}
for {set round 0} {$violations != 0 && $round < 2} {incr round} {
  if {[reroute_violating_nets $out/route.drc.rpt] == 0} {
    break
  }
  detailed_route -output_drc $out/route.drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
  set violations [router_violations $out/route.drc.rpt]
  stage_log "router violations after rerouting: $violations"
}
# Repair on the extracted wires. The global routes price the clock trunks
# slower than extraction does and the router takes some clock nets round,
# so a few hold ends lose up to 9 ps of the margin once extracted.
hook post_route

file delete -force $out/route.check.rpt
detailed_route -check_only -output_drc $out/route.check.rpt
set violations [router_violations $out/route.check.rpt]
stage_log "router violations: $violations"
for {set round 0} {$violations != 0 && $round < 2} {incr round} {
  if {[reroute_violating_nets $out/route.check.rpt] == 0} {
    break
  }
  detailed_route -output_drc $out/route.drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
  file delete -force $out/route.check.rpt
  detailed_route -check_only -output_drc $out/route.check.rpt
  set violations [router_violations $out/route.check.rpt]
  stage_log "router violations after rerouting: $violations"
}
save_stage route
if {$violations != 0} {
  stage_log "routing left $violations violations, see $out/route.check.rpt"
  exit 1
}

# Time the routed wires, after the database is saved, because extraction
# drops the router's patches
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/route.spef
read_spef $out/route.spef
read_mode_constraints shift
report_corner_timing route_shift
read_mode_constraints func
report_corner_timing route
report_stage route
