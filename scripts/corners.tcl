# Two-corner timing for the stages after placement

# Read the technology and the cells, then each corner's Liberty. The macros
# have a typical view only, which serves both corners under the SDC's derates.
proc read_corner_libraries {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) [env_list LEVEL_LEFS]] {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS) [env_list LEVEL_LIBS]] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_CELL_LIBS) $::env(MACRO_LIBS) [env_list LEVEL_FAST_LIBS]] {
    read_liberty -corner fast $lib
  }
  set_dont_use $::env(DONT_USE)

  # Let repair size the scan flops, which the scan swap puts in at x1, since
  # the write port registers drive their pins through long wires
  unset_dont_use [get_lib_cells {*/SDFHx2_* */SDFHx3_* */SDFHx4_*}]
}

# Read one mode's constraints against the built tree, in place of those
# read before. The SDC is read again after the tree, so that at_mean_arrival
# finds the registers' real latencies and the port budgets follow them. The
# kit's wire values then put the clock back on the platform's average, so
# the clock is estimated on its own layer again.
proc read_mode_constraints {mode} {
  global platform
  set ::clock_tree_built 1
  if {[llength [all_clocks]] > 0} {
    delete_clock -all
  }
  foreach port [get_ports -quiet {test_mode scan_en}] {
    catch {unset_case_analysis $port}
  }
  set sdc [string map [list _func.sdc _$mode.sdc] $::env(LEVEL_SDC)]
  stage_log "constraints begin $sdc"
  read_sdc $sdc
  stage_log "constraints end"
  source $platform/setRC.tcl
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer $::clock_wire_layer
}

# Worst slack and total negative slack per corner, in ps
proc corner_slacks {} {
  set figures {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    dict set figures $name setup_wns_ps [expr {1e12 * [sta::worst_slack_scene $scene max]}]
    dict set figures $name setup_tns_ps [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]
    dict set figures $name hold_wns_ps [expr {1e12 * [sta::worst_slack_scene $scene min]}]
    dict set figures $name hold_tns_ps [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]
  }
  return $figures
}

# Write the timing summary of a stage at both corners, and its worst paths
proc report_corner_timing {name} {
  set out $::env(STAGE_OUT)
  set file [open $out/$name.summary.timing w]
  dict for {corner values} [corner_slacks] {
    dict for {key value} $values {
      puts $file [format "%s_%s %.1f" $corner $key $value]
    }
    stage_log [format "%s corner: setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" $corner \
      [dict get $values setup_wns_ps] [dict get $values setup_tns_ps] \
      [dict get $values hold_wns_ps] [dict get $values hold_tns_ps]]
  }
  close $file
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $out/$name.$corner.setup.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $out/$name.$corner.hold.rpt
  }
  check_setup -verbose > $out/$name.check_setup.rpt
}

# Violations that the router's check left in its report. A missing report
# counts as a failure.
proc router_violations {report} {
  if {![file exists $report]} {
    stage_log "no router report $report"
    return -1
  }
  set count 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $file
  return $count
}

# Free the kit's hold delay cells for hold repair, which otherwise strings
# two or three plain buffers on each SRAM input, or bar them again
proc hold_delay_cells {action} {
  if {$action eq "use"} {
    unset_dont_use [get_lib_cells */HB*]
  } else {
    set_dont_use [get_lib_cells */HB*]
  }
}
