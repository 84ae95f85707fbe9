# Finishing stage

source [file dirname [info script]]/lib/flow.tcl
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/spares.tcl
source $flow_dir/../scripts/corners.tcl
source $flow_dir/../scripts/clock_tree.tcl
set level $::env(LEVEL)
set out $::env(STAGE_OUT)

# Read the routed design at both corners
source $flow_dir/$level/setup.tcl
source $flow_dir/$level/clock.tcl
read_corner_libraries
stage_log "reading $::env(STAGE_IN)"
read_db $::env(STAGE_IN)
read_mode_constraints func
hook post_read

# Fill every gap in the rows, with fillers of each flavour in use. Plain
# fillers only, since decap cells placed beside routed wires can break
# spacing on M1.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Turn the spare outputs' stub pins into wire, or draw the stubs
if {$spare_stub_pins} {
  finish_spare_stubs
} else {
  draw_spare_outputs
}

# Check the wiring and the antennas on the filled design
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
read_mode_constraints func
report_corner_timing final
set broken [report_clock_tree clk $out/final.clock.rpt $clock_insertion_limit $clock_skew_limit]
report_stage final
if {$violations != 0 || $antennas != 0} {
  exit 1
}
