# ECO stage

source [file dirname [info script]]/lib/flow.tcl
source $flow_dir/../scripts/corners.tcl
source $flow_dir/../scripts/clock_tree.tcl
set level $::env(LEVEL)
set out $::env(STAGE_OUT)

# Time the extracted wires in both modes and list what misses the level's
# margins: setup and hold at each corner, and the slew, load and fanout limits
proc eco_misses {name} {
  global eco_setup_margin eco_hold_margin eco_clock_window
  set misses {}
  foreach mode {shift func} {
    read_mode_constraints $mode
    report_corner_timing [expr {$mode eq "func" ? $name : "${name}_shift"}]
    dict for {corner values} [corner_slacks] {
      set setup [dict get $values setup_wns_ps]
      set hold [dict get $values hold_wns_ps]
      if {$setup < $eco_setup_margin} {
        lappend misses [format "%s %s setup %.1f ps" $mode $corner $setup]
      }
      if {$hold < $eco_hold_margin} {
        lappend misses [format "%s %s hold %.1f ps" $mode $corner $hold]
      }
    }
  }
  if {[info exists eco_clock_window]} {
    set early [early_registers]
    if {[dict size $early] > 0} {
      lappend misses "[dict size $early] registers clocked over $eco_clock_window ps before the mean"
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_OUT)/$name.limits.rpt
  foreach limit {slew capacitance fanout} {
    set count [sta::max_${limit}_violation_count]
    if {$count > 0} {
      lappend misses "$count max $limit violations"
    }
  }

  # Both modes hold the test pins by case analysis, which leaves the scan
  # enable's tree without slews, so its limits are checked once more with
  # the pins free, as sign-off checks them
  set ::rpt_free_test_pins 1
  read_mode_constraints func
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_OUT)/$name.test_limits.rpt
  foreach limit {slew capacitance fanout} {
    set count [sta::max_${limit}_violation_count]
    if {$count > 0} {
      lappend misses "$count max $limit violations with the test pins free"
    }
  }
  set ::rpt_free_test_pins 0
  read_mode_constraints func
  foreach miss $misses {
    stage_log "$name: $miss"
  }
  return $misses
}

# The level's own registers whose clock arrives more than eco_clock_window
# ps before the mean arrival of every sink (registers, macros, and the
# partitions' earliest and latest registers by their views) at some corner,
# in the functional mode, each with the arrival it lacks at its worst
# corner. Sign-off holds the registers on port paths within 5 % of the
# period of their mean. A register that stands alone by a partition's pins
# sits on a leaf of its own, which the tree builder balances coarsely: in
# run W4 six such registers of the top came 40 to 54 ps early.
proc early_registers {} {
  global eco_clock_window eco_clock_mean
  set early [dict create]
  set eco_clock_mean [dict create]
  dict for {corner pins} [clock_arrivals clk] {
    set times [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set eco_clock_mean $corner $mean
    dict for {pin time} $pins {
      if {[string match "* earliest" $pin] || [string match "* latest" $pin]} {
        continue
      }
      set inst [[ord::get_db_block] findInst [get_name [get_cells -of_objects [get_pins $pin]]]]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set short [expr {$mean - $eco_clock_window - $time}]
      if {$short > 0 && (![dict exists $early $pin] || $short > [dict get $early $pin])} {
        dict set early $pin $short
      }
    }
  }
  dict for {pin short} $early {
    stage_log [format "clock: %s %.1f ps short of the window" $pin $short]
  }
  return $early
}

# Worst slack in ps of the paths of one kind (min or max) that end at a pin,
# at one corner, or an empty string where none ends there
proc pin_slack {pin kind corner} {
  set ends [find_timing_paths -path_delay $kind -to [get_pins $pin] -scenes $corner -group_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

# Data pins of a register: its inputs other than the clock
proc register_data_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $name ne "CLK" && [$iterm getNet] ne "NULL"} {
      lappend pins [$inst getName]/$name
    }
  }
  return $pins
}

# Delay each early register's clock by buffers placed beside it, one at a
# time, until it reaches the middle of the window at every corner. The new
# buffer's own net is timed without wire, which a buffer beside its
# register leaves at a micron or two.
#
# A later clock takes the same time from the hold of every path into the
# register. Where that leaves a data pin under eco_clock_hold_floor ps at the
# fast corner, and under its hold before the delay, hold delay cells go in
# front of the pin, one at a time, up to the lesser of the two, while the
# pin's setup at the slow corner stays at the ECO's setup margin or more.
# The floor stands above the top's hold margin because flat timing counts
# the port budgets from a reference that arrived 22 ps earlier than the
# top's own in run W5 (scan_in[24] into u_hold.hold_q[3], 21.9 ps at the top
# and -0.5 ps flat after its clock was delayed by 22 ps).
proc delay_early_registers {early} {
  global eco_clock_window eco_clock_mean eco_clock_buffer eco_clock_buffers_max
  global eco_clock_hold_floor eco_clock_hold_cell eco_setup_margin
  set block [ord::get_db_block]
  set count 0
  dict for {pin short} $early {
    set inst [$block findInst [get_name [get_cells -of_objects [get_pins $pin]]]]
    lassign [$inst getLocation] x y
    set hold_before [dict create]
    foreach data [register_data_pins $inst] {
      dict set hold_before $data [pin_slack $data min fast]
    }
    for {set k 0} {$k < $eco_clock_buffers_max} {incr k} {
      set lacking 0
      dict for {corner mean} $eco_clock_mean {
        set text [arrival_text $corner [get_pins $pin]]
        set head "(clk ^) r "
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
          error "no clock arrival at $pin at the $corner corner"
        }
        if {($early + $late) / 2 < $mean - $eco_clock_window / 2.0} {
          set lacking 1
        }
      }
      if {!$lacking} {
        break
      }
      set buffer [insert_buffer -buffer_cell $eco_clock_buffer -load_pins [get_pins $pin] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name clkbuf_eco_delay -net_name clknet_eco_delay]
      incr count
    }
    stage_log "clock: $pin delayed by $k buffers"

    # Give back hold that the delay took from the paths into the register
    dict for {data before} $hold_before {
      if {$before eq ""} {
        continue
      }
      set target [expr {min($before, $eco_clock_hold_floor)}]
      for {set k 0} {$k < 3} {incr k} {
        set hold [pin_slack $data min fast]
        if {$hold >= $target} {
          break
        }
        set cell [insert_buffer -buffer_cell $eco_clock_hold_cell -load_pins [get_pins $data] \
          -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
          -buffer_name hold_eco_delay -net_name net_eco_delay]
        set setup [pin_slack $data max slow]
        if {$setup ne "" && $setup < $eco_setup_margin} {
          error [format "ECO: a hold cell on %s would leave setup at %.1f ps" $data $setup]
        }
        incr count
      }
      stage_log [format "clock: %s hold %.1f ps before the delay, %.1f ps after, %d hold cells" \
        $data $before [pin_slack $data min fast] $k]
    }
  }
  return $count
}

# Extract the routed wires and hand them to the timer
proc extract_routed {name} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(STAGE_OUT)/$name.spef
  read_spef $::env(STAGE_OUT)/$name.spef
}

# Master, location and orientation of every cell, and the pins of every signal net
proc cell_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc net_snapshot {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# Cells added, removed, resized and moved since a snapshot
proc cell_changes {before} {
  set changes [dict create added {} removed {} resized {} moved {}]
  set after [cell_snapshot]
  dict for {name cell} $after {
    if {![dict exists $before $name]} {
      dict lappend changes added $name
      continue
    }
    lassign [dict get $before $name] master location orient
    if {[lindex $cell 0] ne $master} {
      dict lappend changes resized $name
    } elseif {[lrange $cell 1 2] ne [list $location $orient]} {
      dict lappend changes moved $name
    }
  }
  dict for {name cell} $before {
    if {![dict exists $after $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

# Read the routed design at both corners
source $flow_dir/$level/setup.tcl
source $flow_dir/$level/clock.tcl
source $flow_dir/$level/eco.tcl
read_corner_libraries
stage_log "reading $::env(STAGE_IN)"
read_db $::env(STAGE_IN)
read_mode_constraints func
hook post_read
hook pre_repair
stage_log "eco margins: setup $eco_setup_margin ps (repaired to [expr {$eco_setup_margin + $eco_setup_allowance}] ps), hold $eco_hold_margin ps (repaired to [expr {$eco_hold_margin + $eco_hold_allowance}] ps)"

# Time the routed design as it stands
extract_routed eco_in
set misses [eco_misses eco_in]

# Pass the routed database on unchanged where nothing misses. It is copied
# and not written again, because extraction drops the router's patches.
if {[llength $misses] == 0} {
  file copy -force $::env(STAGE_IN) $out/eco.odb
  file copy -force $out/eco_in.summary.timing $out/eco.summary.timing
  file copy -force $out/eco_in_shift.summary.timing $out/eco_shift.summary.timing
  stage_log "eco: 0 changes"
  report_stage eco
  exit 0
}

# Repair only the kinds that miss, since hold repair pads ends that already
# meet and its buffers add slew misses of their own on extracted wires.
# Setup is repaired after every hold repair, which takes setup slack. The
# order is that of routing, the shift mode's hold first, with the hold delay
# cells kept out of setup repair.
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
set_global_routing_layer_adjustment $signal_layers 0.25
set_global_routing_layer_adjustment M3 0.05
set_global_routing_layer_adjustment M5 0.05
set cells_in [cell_snapshot]
set rerouted [dict create]
set block [ord::get_db_block]
set round 0
set violations 0
set antennas 0
while {[llength $misses] > 0 && $round < $eco_rounds} {
  incr round
  stage_log "eco round $round"
  set cells_before [cell_snapshot]
  set nets_before [net_snapshot]
  set limits [expr {[lsearch -glob $misses "* max *"] >= 0}]
  set setup [expr {[lsearch -glob $misses "* setup *"] >= 0}]
  set hold [expr {[lsearch -glob $misses "* hold *"] >= 0}]
  set clock [expr {[lsearch -glob $misses "* clocked over *"] >= 0}]
  global_route -start_incremental
  read_mode_constraints func
  if {$clock} {
    set early [early_registers]
    stage_log "clock: [delay_early_registers $early] buffers inserted ahead of [dict size $early] registers"
  }
  if {$limits} {
    set ::rpt_free_test_pins 1
    read_mode_constraints func
    repair_design
    set ::rpt_free_test_pins 0
    read_mode_constraints func
  }
  if {$hold} {
    read_mode_constraints shift
    hold_delay_cells use
    repair_timing -hold -hold_margin [expr {$eco_hold_margin + $eco_hold_allowance}]
    read_mode_constraints func
    hold_delay_cells bar
  }
  if {$setup || $hold} {
    repair_timing -setup -setup_margin [expr {$eco_setup_margin + $eco_setup_allowance}]
  }
  if {$hold} {
    hold_delay_cells use
    repair_timing -hold -hold_margin [expr {$eco_hold_margin + $eco_hold_allowance}]
    hold_delay_cells bar
  }

  # Legalize the new and changed cells alone, with every other cell locked
  set changes [cell_changes $cells_before]
  set changed [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]]
  set keep [dict create {*}[concat {*}[lmap name $changed {list $name 1}]]]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $keep [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Take the wires off every net whose pins changed or whose cells moved
  # or were resized, and route them again
  set changes [cell_changes $cells_before]
  set changed [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]]
  set reroute [dict create]
  dict for {name pins} [net_snapshot] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set reroute $name 1
    }
  }
  foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set reroute [$net getName] 1
      }
    }
  }
  foreach name [dict keys $reroute] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set rerouted [dict merge $rerouted $reroute]
  global_route -end_incremental
  detailed_route -output_drc $out/eco.drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
  if {[router_violations $out/eco.drc.rpt] != 0} {
    detailed_route -output_drc $out/eco.drc.rpt -bottom_routing_layer $bottom_layer \
      -top_routing_layer $top_layer -verbose 1
  }

  # Check the wiring and save, before extraction drops the router's patches
  file delete -force $out/eco.check.rpt
  detailed_route -check_only -output_drc $out/eco.check.rpt
  set violations [router_violations $out/eco.check.rpt]
  stage_log "router violations: $violations"
  set antennas [check_antennas -report_file $out/eco.antenna.rpt]
  stage_log "antenna violations: $antennas"
  save_stage eco
  if {$violations != 0 || $antennas != 0} {
    break
  }

  # Time the repaired design on its extracted wires
  extract_routed eco
  set misses [eco_misses eco]
}

# Count the changes against the routed database
set changes [cell_changes $cells_in]
set added [llength [dict get $changes added]]
set removed [llength [dict get $changes removed]]
set resized [llength [dict get $changes resized]]
set moved [llength [dict get $changes moved]]
stage_log "eco: [expr {$added + $removed + $resized + $moved}] changes ($added cells added,\
  $removed removed, $resized resized, $moved moved, [dict size $rerouted] nets rerouted), repair rounds: $round"
report_stage eco

# Keep a failed result out of make's way, under a name of its own
set failed 0
if {$violations != 0 || $antennas != 0} {
  stage_log "the ECO left $violations router and $antennas antenna violations"
  set failed 1
}
if {[llength $misses] != 0} {
  stage_log "the ECO left [llength $misses] misses after $round rounds"
  set failed 1
}
if {$failed} {
  file rename -force $out/eco.odb $out/eco.failed.odb
  stage_log "saved $out/eco.failed.odb"
  exit 1
}
