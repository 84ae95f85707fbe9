# Layout flow library

set flow_dir [file normalize [file dirname [info script]]/..]
set platform $::env(PLATFORM_DIR)

proc stage_log {text} {
  puts "\[flow\] $text"
  flush stdout
}

# Run a hook of the layout tool, where one is installed
proc hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} {
    return
  }
  set file $::env(FLOW_HOOKS)/$name.tcl
  if {[file exists $file]} {
    stage_log "hook $name"
    uplevel #0 [list source $file]
  }
}

# Read the technology, cells and macros at the slow corner
proc read_libraries {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) [env_list LEVEL_LEFS]] {
    read_lef $lef
  }
  foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS) [env_list LEVEL_LIBS]] {
    read_liberty $lib
  }

  # Bar the cells that synthesis bars, so that repair keeps to them too
  set_dont_use $::env(DONT_USE)
}

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

# Read the constraints and the wire values of the kit
proc read_constraints {{free_test_pins 0}} {
  global platform
  stage_log "constraints begin $::env(LEVEL_SDC)"

  # Hold the test pins by case analysis, as sign-off reads the functional
  # mode, except for hold repair, which must also see the shift paths
  set ::rpt_free_test_pins $free_test_pins
  read_sdc $::env(LEVEL_SDC)
  stage_log "constraints end"
  source $platform/setRC.tcl
}

proc load_stage {file} {
  stage_log "reading $file"
  read_db $file
  read_constraints
}

# Save a stage as a database for the next stage and as DEF and Verilog for the checks
proc save_stage {name} {
  set out $::env(STAGE_OUT)
  write_db $out/$name.odb
  write_def $out/$name.def
  write_verilog -remove_cells [tap_masters] $out/$name.v
  stage_log "saved $out/$name.odb"
}

proc tap_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match TAPCELL* [$master getName]]} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

# Standard-cell area over the area of the rows, which leave out macros, halos and pin channels
proc placed_utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    if {[string match DECAP* [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  return [list $cell_area $row_area [expr {$row_area > 0 ? $cell_area / $row_area : 0}]]
}

proc report_stage {name} {
  set out $::env(STAGE_OUT)
  lassign [placed_utilization] cell_area row_area ratio
  set file [open $out/$name.summary w]
  puts $file [format "cell_area_um2 %.1f" $cell_area]
  puts $file [format "row_area_um2 %.1f" $row_area]
  puts $file [format "utilization_pct %.1f" [expr {100.0 * $ratio}]]
  puts $file "instances [llength [[ord::get_db_block] getInsts]]"
  close $file
  stage_log [format "utilization %.1f%% (%.0f of %.0f um2)" [expr {100.0 * $ratio}] $cell_area $row_area]
}

# Worst setup and hold slack and the worst paths at the slow corner
proc report_timing_summary {name} {
  set out $::env(STAGE_OUT)
  set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
  set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
  set total [expr {1e12 * [sta::total_negative_slack_cmd max]}]
  set file [open $out/$name.summary.timing w]
  puts $file [format "setup_wns_ps %.1f" $setup]
  puts $file [format "setup_tns_ps %.1f" $total]
  puts $file [format "hold_wns_ps %.1f" $hold]
  close $file
  stage_log [format "worst setup slack %.1f ps, hold %.1f ps" $setup $hold]
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out/$name.setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $out/$name.hold.rpt
  check_setup -verbose > $out/$name.check_setup.rpt
}
