# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)

# Read the slow corner, cells first and macros last
foreach lib $::env(SYNTH_CELL_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# Bar the kit's cells and the flop that has no scan twin
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# Keep every register of the RTL as written, so that the scan swap and
# the register-level checks see the same flops
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units that the floorplan places in regions, so that their gates
# carry the unit's name in the flat netlist
set units $::env(SYNTH_KEEP_UNITS)
if {[llength $units] > 0} {
  set_keep_hierarchy $units
}

# Read the RTL, with the hardened partitions as black boxes
set boxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_FILES)

# Keep the nets that a metal-only change must cut, each with a driver of
# its own
foreach pattern $::env(SYNTH_KEEP_NETS) {
  set_dont_touch [get_nets -hierarchical $pattern]
}

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out/stages

# Write the netlist and reports
write_netlist -flat -paths $out/netlist.v
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 10 > $out/checks.rpt
