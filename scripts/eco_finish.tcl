# Finishing of a metal-only change

source [file dirname [info script]]/../flow/lib/flow.tcl
source $flow_dir/lib/floorplan.tcl
source $flow_dir/../scripts/corners.tcl
source $flow_dir/../scripts/clock_tree.tcl
source $flow_dir/../scripts/eco_lib.tcl
set level $::env(LEVEL)
set out $::env(STAGE_OUT)
set eco $::env(ECO_DIR)
file mkdir $out

# Read the edited design at both corners
source $flow_dir/$level/setup.tcl
source $flow_dir/$level/clock.tcl
read_corner_libraries
stage_log "reading $eco/edit.odb"
read_db $eco/edit.odb
read_mode_constraints func
hook post_read

# Add the router's wires to the kept wire and pin vias
set pads [eco_kept_pads $eco/touched.txt]
set file [open $eco/wires.tcl]
set wires {}
set trims 0
set joins 0
while {[gets $file line] >= 0} {
  lassign $line name steps
  if {[dict exists $pads $name]} {
    set steps [eco_snap_steps $steps [dict get $pads $name]]
  }
  set net [[ord::get_db_block] findNet $name]
  set steps [eco_split_steps $steps [eco_wire_steps $net]]
  lassign [eco_trim_steps $steps [eco_wire_steps $net]] steps trimmed
  incr trims $trimmed
  lassign [eco_merge_patches $steps] steps joined
  incr joins $joined
  eco_append_wire $net $steps
  dict set wires $name $steps
}
close $file
eco_log "new wires of [dict size $wires] nets added, $trims segments cut back to the kept wire, $joins abutting patches merged"
set faults [eco_join_vias $eco/touched.txt $wires]

# Check the pin vias, the wiring and the antennas
incr faults [eco_check_pin_vias $eco/touched.txt]
file delete -force $out/final.drc.rpt
detailed_route -check_only -output_drc $out/final.drc.rpt
set violations [router_violations $out/final.drc.rpt]
stage_log "router violations: $violations"
set antennas [check_antennas -report_file $out/final.antenna.rpt]
stage_log "antenna violations: $antennas"

# Save the database, DEF and netlist before extraction, which drops the
# router's patches
save_stage final

# Extract and time the final layout at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
read_mode_constraints shift
report_corner_timing final_shift
set slacks [corner_slacks]
read_mode_constraints func
report_corner_timing final
set slacks [concat $slacks [corner_slacks]]
set broken [report_clock_tree clk $out/final.clock.rpt $clock_insertion_limit $clock_skew_limit]
report_stage final

# Fail on any fault, violation, negative slack or broken clock limit
set negative 0
foreach {corner values} $slacks {
  foreach key {setup_wns_ps hold_wns_ps} {
    if {[dict get $values $key] < 0} {
      incr negative
    }
  }
}
if {$faults != 0 || $violations != 0 || $antennas != 0 || $negative != 0 || $broken != 0} {
  eco_stop "$faults pin via faults, $violations router violations, $antennas antenna violations, $negative negative slacks, $broken clock limits broken"
}
eco_log "finished: no faults, no violations, every slack 0 or more, clock within its limits"
