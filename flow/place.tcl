# Placement stage

source [file dirname [info script]]/lib/flow.tcl
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/spares.tcl
set level $::env(LEVEL)
set out $::env(STAGE_OUT)

read_libraries
load_stage $::env(STAGE_IN)
source $flow_dir/$level/setup.tcl
hook pre_place

# Place globally with the pins fixed where the floorplan put them
global_placement -timing_driven -density $place_density -skip_io

# Stitch the chains along the placed flops
stitch_scan_chains $scan_band
global_connect
estimate_parasitics -placement
if {[env_list PLACE_STOP] eq "global"} {
  report_timing_summary global
  save_stage global
  exit
}

# Buffer every port, which sign-off asks for at each port that switches
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# Start each port buffer on its pin, for legalization to move into the
# nearest row. The buffers of a hardened partition's pins otherwise start at
# its centre, and those of the top's write ports went to the channel on the
# far side of the scatter partition.
set block [ord::get_db_block]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set pins [$bterm getBPins]
  if {$net eq "NULL" || [llength $pins] == 0 || [llength [$net getITerms]] != 1} {
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setLocation [$box xMin] [$box yMin]
      incr moved
    }
  }
}
stage_log "port buffers: $moved started on their pins"

# Repair slew, capacitance and fanout, which also builds the scan enable's
# buffer tree, then legalize and repair setup
hook pre_repair
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# Add the spare groups once repair is done, because repair moves tie
# cells towards their loads and drags whole groups away. Legalize them,
# then fix them where they are.
insert_spares $spare_pitch $spare_reach
global_connect
detailed_placement
fix_spares
check_placement -verbose

estimate_parasitics -placement
report_timing_summary place
report_stage place
save_stage place
