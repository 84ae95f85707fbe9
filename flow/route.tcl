# Routing stage

source [file dirname [info script]]/lib/flow.tcl
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/spares.tcl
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

# Keep M5 off the 100 nm inside each SRAM's pin edge. The SRAMs' M4 supply
# straps end 24 nm behind the pins, so a via from an M5 track there puts its
# M4 within spacing of a strap end, and the router patches into the strap.
# The pins are then reached on M4 from the channel.
set barred 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    lappend pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    break
  }
  if {[llength $pin_x] == 0} {
    continue
  }
  set depth [expr {round(0.1 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  if {[lindex $pin_x 0] > ([$box xMin] + [$box xMax]) / 2} {
    lassign [list [expr {[$box xMax] - $depth}] [$box xMax]] x1 x2
  } else {
    lassign [list [$box xMin] [expr {[$box xMin] + $depth}]] x1 x2
  }
  odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer M5] $x1 [$box yMin] $x2 [$box yMax]
  incr barred
}
stage_log "M5 kept off the pin edge of $barred SRAMs"

# Hold each spare output to an M2 stub of its own, which the router reaches
# with a via on the cell pin, or draw the stubs after routing where the
# level says so
if {$spare_stub_pins} {
  place_spare_stubs
}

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
