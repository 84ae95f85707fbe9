# Lane power from simulated activity

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef
set out_dir $::env(POWER_OUT)
set macros {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64}

proc fail {message} {
  puts "power_estimate: FAIL $message"
  exit 1
}

# typical corner libraries
foreach vt $::env(POWER_VTS) {
  foreach group [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                   OA_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib \
                   SIMPLE_${vt}_TT_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# layout of the stage
# The stage's .odb comes from the layout tool, whose schema OpenROAD refuses, so the DEF is read.
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $::env(POWER_VTS) {
  read_lef $lef_dir/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
}
foreach macro $macros {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(POWER_DEF)

# check that every cell has a Liberty model
set unlinked {}
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {![regexp {^(FILLER|TAPCELL|DECAP)} $cell] && [get_property $inst liberty_cell] in {"" NULL}} {
    lappend unlinked $cell
  }
}
if {[llength $unlinked] > 0} {
  fail "[llength $unlinked] instances have no Liberty cell: [lsort -unique $unlinked]"
}

# clocks and port conditions from the mode's constraints
# Only these commands are taken, because the rest of the file sets budgets and exceptions that power
# does not use and sources the sign-off command's own SDC procedures.
set handle [open $::env(POWER_SDC)]
set command ""
foreach line [split [read $handle] "\n"] {
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  if {[regexp {^\s*(\S+)} $command -> name] && $name in {create_clock set_load set_driving_cell}} {
    uplevel #0 $command
  }
  set command ""
}
close $handle
if {[llength [all_clocks]] == 0} {
  fail "$::env(POWER_SDC) defines no clock"
}

# propagate the clocks once a tree is built
if {[llength [get_cells -quiet clkbuf_*]] > 0} {
  set_propagated_clock [all_clocks]
  puts "power_estimate: clock tree found, clocks propagated"
} else {
  puts "power_estimate: no clock tree, clocks ideal"
}

# parasitics
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# activity
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation > $out_dir/annotation.rpt
set annotated 0
set pins 0
set handle [open $out_dir/annotation.rpt]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} {
    fail "unparsed line in $out_dir/annotation.rpt: $line"
  }
  incr pins $count
  if {$origin eq "vcd"} {
    incr annotated $count
  }
}
close $handle
if {$pins == 0} {
  fail "the annotation report counts no pins"
}
set coverage [expr {100.0 * $annotated / $pins}]
puts [format "power_estimate: %d of %d pins annotated from the dump (%.1f %%)" $annotated $pins $coverage]
if {$coverage < $::env(POWER_MIN_COVERAGE)} {
  fail [format "only %.1f %% of the pins are annotated, %s %% needed (is %s the lane's scope?)" \
          $coverage $::env(POWER_MIN_COVERAGE) $::env(POWER_SCOPE)]
}

# power
report_power > $out_dir/power.rpt
set scene [sta::cmd_scene]
lassign [sta::design_power $scene] internal switching leakage total
puts [format "power_estimate: total %.3f mW (internal %.3f, switching %.3f, leakage %.3f)" \
        [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]

# instance table
set handle [open $::env(POWER_TABLE) w]
puts $handle "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  puts $handle "[get_full_name $inst]\t[get_property $inst ref_name]\t$internal\t$switching\t$leakage\t$total"
}
close $handle
puts "power_estimate: wrote $::env(POWER_TABLE)"
